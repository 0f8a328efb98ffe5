# ---------------------------------------------------------------
# lane_antennas.tcl : antenna diodes at the lane boundary
# ---------------------------------------------------------------
# For a lane abstract without antenna areas, where the router sees neither
# the gates behind a lane input nor the diffusion behind a lane output. A
# diode is placed outside the lane beside each input pin, and beside each
# gate that a lane output drives, once global routing is done. The flow
# sources it only with LANE_DIODES = 1.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set keep   7.0
set micron [$block getDbUnitsPerMicron]
set count  0

proc add_lane_diode {block diode net x y name} {
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

global_route -start_incremental

set lane_master $::env(LANE_MASTER)
set lanes_found 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} {
        continue
    }
    incr lanes_found
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set mterm [$iterm getMTerm]
        set pin   [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Inputs: one diode just outside the pin's edge
        if {[$mterm getIoType] eq "INPUT"} {
            if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
                set x [expr {[$box xMin] - int(($keep + 1.44) * $micron)}]
            } else {
                set x [expr {[$box xMax] + int($keep * $micron)}]
            }
            add_lane_diode $block $diode $net $x $pin_y \
                "lane_diode_[incr count]"
            continue
        }

        # Outputs: one diode beside each gate on the net
        foreach sink [$net getITerms] {
            set gate [$sink getInst]
            if {$gate eq $lane || [[$sink getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set location [$gate getLocation]
            add_lane_diode $block $diode $net [lindex $location 0] [lindex $location 1] \
                "lane_diode_[incr count]"
        }
    }
}
if {!$lanes_found} {
    error "lane_antennas: no instance of the lane master $lane_master"
}
if {!$count} {
    error "lane_antennas: no lane pin found"
}

global_connect
detailed_placement
global_route -end_incremental
puts "lane_antennas: $count antenna diodes at the lane boundary"
