# ---------------------------------------------------------------
# lane_straps.tcl : top straps drawn over the lanes' supply pins
# ---------------------------------------------------------------
# The grid generator cuts every TopMetal1 strap where it crosses a lane,
# because the lane's own straps are pins on that layer, and keeps only
# the pieces between the lanes and the ring. Each lane strap is drawn
# here over its whole length, from the piece below it to the piece above
# it, so that the top's strap lies exactly on the lane's pin.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set top_metal [$tech findLayer TopMetal1]

# ===============================================================
# Lane pins
# ===============================================================
# Full-height TopMetal1 pin shapes of every lane, in die coordinates
set lane_master $::env(LANE_MASTER)
set lanes_found 0
set straps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $lane_master} {
        continue
    }
    incr lanes_found
    if {[$inst getOrient] ne "R0"} {
        error "lane_straps: [$inst getName] is not placed R0"
    }
    lassign [$inst getLocation] lane_x lane_y
    foreach mterm [$master getMTerms] {
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        if {$net eq "NULL"} {
            error "lane_straps: [$inst getName]/[$mterm getName] is on no net"
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $top_metal || [$box getDY] != [$master getHeight]} {
                    continue
                }
                set left  [expr {$lane_x + [$box xMin]}]
                set right [expr {$lane_x + [$box xMax]}]
                dict lappend straps [list [$net getName] $left $right] \
                    [list $lane_y [expr {$lane_y + [$box getDY]}]]
            }
        }
    }
}
if {!$lanes_found} {
    error "lane_straps: no instance of the lane master $lane_master"
}
if {![dict size $straps]} {
    error "lane_straps: no lane has TopMetal1 supply straps"
}

# ===============================================================
# Straps
# ===============================================================
# Each drawn strap reaches from the lowest to the highest TopMetal1 shape
# of its net in its column, the grid's pieces at the ring included.
set drawn 0
dict for {key spans} $straps {
    lassign $key net_name left right
    set net [$block findNet $net_name]

    set bottom [lindex [lsort -integer -index 0 $spans] 0 0]
    set top    [lindex [lsort -integer -index 1 $spans] end 1]
    set pieces 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
                continue
            }
            if {[$box xMin] == $left && [$box xMax] == $right} {
                set bottom [expr {min($bottom, [$box yMin])}]
                set top    [expr {max($top, [$box yMax])}]
                incr pieces
            }
        }
    }
    if {!$pieces} {
        error "lane_straps: the grid has no $net_name strap at x [expr {$left / double($dbu)}] um"
    }

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal $left $bottom $right $top STRIPE
    incr drawn
}
puts "lane_straps: $drawn TopMetal1 straps drawn over the lanes"

# ===============================================================
# Connection check
# ===============================================================
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
