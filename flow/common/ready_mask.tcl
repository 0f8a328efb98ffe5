# ---------------------------------------------------------------
# ready_mask.tcl : rst_n to hist_tready on a chain of its own
# ---------------------------------------------------------------
# rst_n masks hist_tready directly, and the two ports' budgets leave
# under 0.9 ns for the 3 mm and more between the south pin and the west
# pin. Left to the repairs, the mask's input sat deep in the reset tree,
# 0.4 ns late. Here the port drives a chain of inverters of its own, up
# the east column and along a channel, which the repairs leave as it is,
# and the mask is a NAND gate and an inverter at the west pin.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port   [$block findBTerm rst_n]
set ready  [$block findBTerm hist_tready]
set root   [$port getNet]
set inverter [[ord::get_db] findMaster sg13g2_inv_16]

proc mask_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc mask_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Inversions from the rst_n port to a pin through buffers and inverters,
# or -1 where the pin's cone holds another gate
proc mask_inversions {iterm root} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne ""} {
        if {[$net getName] eq [$root getName]} {
            return $inversions
        }
        set driver [mask_driver $net]
        if {$driver eq ""} {
            return -1
        }
        set inputs [mask_inputs [$driver getInst]]
        if {[llength $inputs] != 1} {
            return -1
        }
        if {[string match *_inv_* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return -1
}

# ===============================================================
# Mask gate
# ===============================================================
# Back from the port through its buffers to the first gate of two
# inputs or more
set net [$ready getNet]
set passed {}
while 1 {
    set driver [mask_driver $net]
    if {$driver eq ""} {
        error "ready_mask: no driver behind hist_tready"
    }
    if {[llength [$net getITerms]] != 1 + ([llength $passed] == 0 ? 0 : 1)} {
        error "ready_mask: [$net getName] on the way to hist_tready has other loads"
    }
    set gate [$driver getInst]
    set inputs [mask_inputs $gate]
    if {[llength $inputs] != 1} {
        break
    }
    lappend passed $gate
    set net [[lindex $inputs 0] getNet]
}
if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    error "ready_mask: [$gate getName] is a [[$gate getMaster] getName], an AND gate is expected"
}

set pin {}
foreach iterm $inputs {
    set inversions [mask_inversions $iterm $root]
    if {$inversions >= 0} {
        lappend pin $iterm $inversions
    }
}
if {[llength $pin] != 2} {
    error "ready_mask: [$gate getName] has [expr {[llength $pin] / 2}] inputs fed by rst_n alone, one expected"
}
lassign $pin pin parity
set parity [expr {$parity % 2}]

# ===============================================================
# Tail
# ===============================================================
# A NAND gate and an inverter beside the west pin take the place of the
# AND gate and the port's buffers, 0.2 ns faster
set other [lindex [lsearch -all -inline -not -exact $inputs $pin] 0]
set other_net [$other getNet]
set ready_net [$ready getNet]
$ready_net setDoNotTouch 0
$other_net setDoNotTouch 0

set nand  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_2] ready_mask_gate]
set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] ready_mask_drive]
set nand_net [odb::dbNet_create $block ready_mask_gate_out]

set old_nets {}
foreach inst [concat [list $gate] $passed] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$ready_net getName]} {
            lappend old_nets [$iterm getNet]
        }
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
}
foreach old $old_nets {
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}
[$nand findITerm B] connect $other_net
[$nand findITerm Y] connect $nand_net
[$drive findITerm A] connect $nand_net
[$drive findITerm Y] connect $ready_net
set pin [$nand findITerm A]

set ready_box [$ready getBBox]
set ingest [$block findGroup ingest]
if {$ingest eq "NULL"} {
    error "ready_mask: no ingest group"
}
set ingest_box [lindex [[$ingest getRegion] getBoundaries] 0]
set tail_y [expr {min(max([$ready_box yMin], [$ingest_box yMin]), [$ingest_box yMax] - [[$nand getMaster] getHeight])}]
foreach inst [list $drive $nand] x [list [$ingest_box xMin] [expr {[$ingest_box xMin] + [[$drive getMaster] getWidth]}]] {
    $ingest addInst $inst
    $inst setLocation $x $tail_y
    $inst setPlacementStatus PLACED
}
set gate $nand

# ===============================================================
# Route
# ===============================================================
# Up the east column from the port, west along the channel nearest the
# gate and up or down the ingest column, where the pin lies off the
# channel
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
lassign [$gate getLocation] gate_x gate_y

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
        lappend lanes [$inst getBBox]
    }
}
if {![llength $lanes]} {
    error "ready_mask: no instance of the lane master $::env(LANE_MASTER)"
}
set lanes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lanes]
set channel_y {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
    set middle [expr {([[lindex $lanes [expr {$index - 1}]] yMax] + [[lindex $lanes $index] yMin]) / 2}]
    if {$channel_y eq "" || abs($middle - $gate_y) < abs($channel_y - $gate_y)} {
        set channel_y $middle
    }
}
if {$channel_y eq ""} {
    error "ready_mask: no channel between instances of $::env(LANE_MASTER)"
}

set legs [list [list $port_x $port_y $port_x $channel_y] \
               [list $port_x $channel_y $gate_x $channel_y] \
               [list $gate_x $channel_y $gate_x $gate_y]]
set length 0
foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc mask_point {legs distance} {
    foreach leg $legs {
        lassign $leg x0 y0 x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $span || $leg eq [lindex $legs end]} {
            set fraction [expr {$span == 0 ? 0.0 : min(1.0, double($distance) / $span)}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $span}]
    }
}

# ===============================================================
# Port split
# ===============================================================
# The port's net may already be kept from the repairs. It is opened for
# the edits and kept again after them.
$root setDoNotTouch 0

# Where the port still drives the reset tree's own loads, a buffer
# beside it takes them over, so that the repairs can't put the chain
# behind that tree
set loads {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] && ![string match lane_reset_* [$inst getName]]} {
        lappend loads $iterm
    }
}
if {[llength $loads] > 4} {
    set split [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ready_mask_split]
    set tree  [odb::dbNet_create $block ready_mask_split_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tree
    }
    [$split findITerm A] connect $root
    [$split findITerm X] connect $tree
    $split setLocation [$port_box xMin] [expr {$port_y + 4 * $micron}]
    $split setPlacementStatus PLACED
    puts "ready_mask: [llength $loads] reset loads moved behind a buffer beside the port"
}

# ===============================================================
# Chain
# ===============================================================
# One inverter beside the port, one beside the gate, and the rest about
# 1 mm apart on Metal4 and Metal5, in a count that keeps the gate's
# polarity. Closer, the inverters' own delay costs more than the wire.
set spacing [expr {1000 * $micron}]
set stages  [expr {max(2, int(ceil(double($length) / $spacing)) + 1)}]
if {$stages % 2 != $parity} {
    incr stages
}
set margin [expr {4 * $micron}]
set input  $root
set kept   {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$margin + ($stage - 1) * ($length - 2 * $margin) / ($stages - 1)}]
    lassign [mask_point $legs $distance] x y
    set inst [odb::dbInst_create $block $inverter "ready_mask_$stage"]
    set net  [odb::dbNet_create $block "ready_mask_${stage}_out"]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend kept $net
    set input $net
}
$pin disconnect
$pin connect $input
foreach net [concat [list $root] $kept] {
    $net setDoNotTouch 1
}


# Metal2 and Metal3 carry about three times the resistance a micron
if {![info exists ::env(PNR_NET_LAYERS_HOOK)]} {
    error "ready_mask: PNR_NET_LAYERS_HOOK is not set"
}
set ::net_layers Metal4-Metal5
set ::net_layer_nets [lmap net $kept { $net getName }]
source $::env(PNR_NET_LAYERS_HOOK)
global_connect
puts [format "ready_mask: %s/%s on %d inverters over %.0f um from rst_n, %d cells replaced" \
          [$gate getName] [[$pin getMTerm] getName] $stages [expr {double($length) / $micron}] [expr {1 + [llength $passed]}]]
