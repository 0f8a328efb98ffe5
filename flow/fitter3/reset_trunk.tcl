# ---------------------------------------------------------------
# reset_trunk.tcl : rst_n trunk up the lanes' east edges
# ---------------------------------------------------------------
# rst_n enters every lane unregistered, and the northern lane's pin lies
# 1.7 mm above the port. Left to the repairs, the lanes' pins ended deep
# in the top's own reset tree, up to 17 inverters from the port. Here the
# port drives a buffer for the top's own loads, which the repairs buffer
# freely, and a trunk of its own up the lanes' east edges, which the
# repairs leave as it is.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port   [$block findBTerm rst_n]
set root   [$port getNet]
set master   [[ord::get_db] findMaster sg13g2_buf_16]
set inverter [[ord::get_db] findMaster sg13g2_inv_16]

set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
        set iterm [$inst findITerm rst_n]
        lappend lane_pins [list [[$iterm getBBox] yMin] $iterm]
    }
}
if {![llength $lane_pins]} {
    error "reset_trunk: no rst_n pin on an instance of the lane master $::env(LANE_MASTER)"
}

proc trunk_buffer {block master name input x y} {
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# Split at the port: the port's net keeps only the split buffer
set box   [$port getBBox]
set split [odb::dbNet_create $block rst_n_split]
foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $split
}
set top_net [trunk_buffer $block $master rst_n_port_buffer $root [$box xMin] [expr {[$box yMax] + 4 * $micron}]]
foreach iterm [$split getITerms] {
    $iterm disconnect
    $iterm connect $top_net
}
odb::dbNet_destroy $split

# Trunk of inverter pairs from the port, evenly spaced up the lanes'
# east edges, the second of each pair driving a lane's pin. Buffers a
# lane apart were 0.12 ns slower into the northern lane.
set pins    [lsort -integer -index 0 $lane_pins]
set stages  [expr {2 * [llength $pins]}]
set first_y [expr {[$box yMax] + 4 * $micron}]
set last_y  [[lindex $pins end 1] getBBox]
set last_y  [$last_y yMin]
set trunk_x [expr {[[[lindex $pins 0 1] getBBox] xMax] + 2 * $micron}]
set input   $root
set kept    [list $root]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set y [expr {$first_y + ($stage - 1) * ($last_y - $first_y) / ($stages - 1)}]
    set x [expr {$stage == 1 ? [$box xMin] : $trunk_x}]
    set input [trunk_buffer $block $inverter "lane_reset_trunk_$stage" $input $x $y]
    lappend kept $input
    if {$stage % 2 == 0} {
        set pin [lindex $pins [expr {$stage / 2 - 1}] 1]
        $pin disconnect
        $pin connect $input
    }
}
set count [llength $pins]
foreach net $kept {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
global_connect
puts "reset_trunk: $count lane reset pins on a trunk of their own, apart from the top's reset tree"
