# ---------------------------------------------------------------
# scan_chains.tcl : scan chains stitched by placement
# ---------------------------------------------------------------
# SCAN_CHAIN_CLOCKS names the clock of each chain, and the chains take
# the highest bits of scan_in and scan_out in that order. Lower bits run
# through hardened blocks and are left alone.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set strip_width  [expr {round($::env(SCAN_STRIP_WIDTH) * $dbu)}]

set width 0
while {[$block findBTerm "scan_in\[$width\]"] ne "NULL"} {
    incr width
}
set first_port [expr {$width - [llength $chain_clocks]}]
if {$first_port < 0} {
    error "scan_chains: [llength $chain_clocks] chains but only $width scan ports"
}

# ===============================================================
# Clock domains
# ===============================================================
# Clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
    if {[info exists ::scan_clock_root($net)]} {
        return $::scan_clock_root($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_chains: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            error "scan_chains: clock net [$net getName] is driven by $master [$inst getName]"
        }
    }
    set ::scan_clock_root($net) $root
    return $root
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Flip-flop behind a data net, through buffers and inverters only
proc data_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        dict lappend flops $clock $inst
        set domain($inst) $clock
    }
}

# A flop whose data comes straight from another domain's flop is the first
# stage of a synchroniser. No chain may end on one, because its output
# would then feed the port besides the second stage.
set first_stages {}
foreach inst [array names domain] {
    set source [data_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && $domain($source) ne $domain($inst)} {
        dict set first_stages $inst 1
    }
}

# ===============================================================
# Order by placement
# ===============================================================
# The flops of a domain are cut into bands across the edge that holds the
# scan ports, one band a chain with lengths that differ by one at most.
proc port_side {bterm die} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides [list \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set best ""
    foreach {side distance} $sides {
        if {$best eq "" || $distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    return [list $best $x $y]
}

# Position along the edge (u) and away from it (v)
proc edge_position {side x y} {
    switch $side {
        south { return [list $x $y] }
        north { return [list $x [expr {-$y}]] }
        west  { return [list $y $x] }
        east  { return [list $y [expr {-$x}]] }
    }
}

# Serpentine over strips of a set of flops, from the side nearest the
# scan input, in an even number of strips so that it ends on the edge side
proc serpentine {members port_u strip_width} {
    set members [lsort -integer -index 0 $members]
    set u_low   [lindex $members 0 0]
    set u_high  [lindex $members end 0]
    set strips  {}
    foreach member $members {
        dict lappend strips [expr {([lindex $member 0] - $u_low) / $strip_width}] $member
    }
    set keys [lsort -integer [dict keys $strips]]
    if {abs($port_u - $u_high) < abs($port_u - $u_low)} {
        set keys [lreverse $keys]
    }
    set ordered_strips {}
    foreach key $keys {
        lappend ordered_strips [dict get $strips $key]
    }
    if {[llength $ordered_strips] % 2} {
        set last [lsort -integer -index 0 [lindex $ordered_strips end]]
        if {[lindex $keys 0] > [lindex $keys end]} {
            set last [lreverse $last]
        }
        set half [expr {[llength $last] / 2}]
        set ordered_strips [lreplace $ordered_strips end end \
                                [lrange $last 0 [expr {$half - 1}]] [lrange $last $half end]]
    }

    set order {}
    set outward 1
    foreach strip $ordered_strips {
        if {![llength $strip]} {
            continue
        }
        set strip [lsort -integer -index 1 $strip]
        if {!$outward} {
            set strip [lreverse $strip]
        }
        foreach member $strip {
            lappend order [lindex $member 2]
        }
        set outward [expr {!$outward}]
    }
    return $order
}

set chains {}
dict for {clock members} $flops {
    set ports {}
    for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
        if {[lindex $chain_clocks $chain] eq $clock} {
            lappend ports [expr {$first_port + $chain}]
        }
    }
    if {![llength $ports]} {
        error "scan_chains: [llength $members] flops on $clock and no chain for it"
    }
    lassign [port_side [$block findBTerm "scan_in\[[lindex $ports 0]\]"] $die] side

    # Flops and ports along the edge
    set placed {}
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend placed [list {*}[edge_position $side $x $y] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set port_order {}
    foreach port $ports {
        lassign [port_side [$block findBTerm "scan_in\[$port\]"] $die] - x y
        lappend port_order [list [lindex [edge_position $side $x $y] 0] $port]
    }
    set port_order [lsort -integer -index 0 $port_order]

    # Bands
    set count [llength $placed]
    set bands [llength $ports]
    set start 0
    for {set band 0} {$band < $bands} {incr band} {
        set length [expr {$count / $bands + ($band < $count % $bands ? 1 : 0)}]
        set band_members [lrange $placed $start [expr {$start + $length - 1}]]
        incr start $length
        lassign [lindex $port_order $band] port_u port

        # The flops of each clock net, gated or not, are walked together.
        # Links between branches made the tree builder split its clusters
        # to balance them: the top took 1,657 clock buffers against 1,412,
        # and its registers' mean latency was 0.17 ns longer.
        set nets {}
        foreach member $band_members {
            dict lappend nets [[[lindex $member 2] findITerm CLK] getNet] $member
        }
        set parts {}
        dict for {net part} $nets {
            set sum 0
            foreach member $part {
                incr sum [lindex $member 0]
            }
            lappend parts [list [expr {$sum / [llength $part]}] $part]
        }
        set parts [lsort -integer -index 0 $parts]
        if {abs($port_u - [lindex $band_members end 0]) < abs($port_u - [lindex $band_members 0 0])} {
            set parts [lreverse $parts]
        }

        # A sparse net gets strips wider than SCAN_STRIP_WIDTH, of about
        # 1.4 times the mean spacing of its flops
        set order {}
        foreach part $parts {
            set net_members [lindex $part 1]
            set u_values [lmap member $net_members {lindex $member 0}]
            set v_values [lmap member $net_members {lindex $member 1}]
            set area [expr {double([tcl::mathfunc::max {*}$u_values] - [tcl::mathfunc::min {*}$u_values]) * \
                            ([tcl::mathfunc::max {*}$v_values] - [tcl::mathfunc::min {*}$v_values])}]
            set width [expr {max($strip_width, round(sqrt(2.0 * $area / [llength $net_members])))}]
            lappend order {*}[serpentine $net_members $port_u $width]
        }

        # Keep synchroniser first stages off the end
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index > 0 && [dict exists $first_stages [lindex $order $index]]} {incr index -1} {}
        if {$index != $last} {
            set moved [lindex $order $index]
            set order [linsert [lreplace $order $index $index] end $moved]
        }
        if {[dict exists $first_stages [lindex $order end]]} {
            error "scan_chains: chain $port can only end on a synchroniser's first stage"
        }
        dict set chains $port [list $clock $order]
    }
}

# ===============================================================
# Stitching
# ===============================================================
set tie_masters {sg13g2_tielo sg13g2_tiehi}

# Place in the core next to a port, for a cell of the given master
proc port_spot {block bterm master} {
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$master getHeight]))}]
    return [list $x $y]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# scan chains of $::env(DESIGN_NAME) in shift order, written by scan_chains.tcl"
foreach port [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $port] clock order

    # The scan input reaches the first flop through a delay cell by the
    # port. Its input delay counts from the registers' mean clock arrival,
    # and a first flop late on the tree missed hold by 17 ps at sign-off
    # where the flow had repaired it to nothing.
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set port_net [$in_bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_bterm connect $port_net
    }
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] scan_in_delay_$port]
    $delay setLocation {*}[port_spot $block $in_bterm [$delay getMaster]]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_in_delayed_$port]
    [$delay findITerm X] connect $previous

    # Each flop to the next
    set wire 0
    set last_x {}
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
        set box [$inst getBBox]
        if {$last_x ne ""} {
            incr wire [expr {abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
        }
        set last_x [$box xMin]
        set last_y [$box yMin]
    }

    # Scan output: the tie that the RTL put there gives way to the last flop,
    # and the port keeps or gets a buffer of its own
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set net [$out_bterm getNet]
    set buffer NULL
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_chains: scan_out\[$port\] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $tie_masters} {
            break
        }
        if {![string match sg13g2_buf_* $master]} {
            error "scan_chains: scan_out\[$port\] is driven by $master [$inst getName]"
        }
        set buffer $inst
        set net [[$inst findITerm A] getNet]
    }
    set tie $inst
    if {$buffer eq "NULL"} {
        if {[llength [$net getITerms]] > 1} {
            error "scan_chains: the tie on scan_out\[$port\] drives other pins too"
        }
        odb::dbInst_destroy $tie
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$port]
        $buffer setLocation {*}[port_spot $block $out_bterm [$buffer getMaster]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] disconnect
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    [$buffer findITerm A] connect $previous

    puts $chain_file "chain $port scan_in\[$port\] scan_out\[$port\] $clock [llength $order]"
    foreach inst $order {
        puts $chain_file [$inst getName]
    }
    puts [format "scan_chains: chain %d on %s, %d flops, %.0f um between flops" \
              $port $clock [llength $order] [expr {double($wire) / $dbu}]]
}
close $chain_file
puts "scan_chains: [dict size $first_stages] synchroniser first stages kept off the chain ends"
