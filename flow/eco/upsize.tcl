# ---------------------------------------------------------------
# upsize.tcl : greedy resizing of the cells on late paths
# ---------------------------------------------------------------
# Sourced by timing_eco.tcl with the design timed on sign-off's
# parasitics. Each round takes the worst endpoint under the target,
# tries every other drive strength of each combinational cell on its
# path, and keeps the move that lowers the sum of the misses under the
# target by at least four fifths of the most that one move gains, at the
# least area, as long as the worst hold slack stays at or above the
# floor. Registers, clock tree cells and cells marked dont_touch keep
# their size. An endpoint whose path has no gaining move is set aside.

# Other drive strengths of a master: the same name up to its last "_N"
proc eco_sizes {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
        return {}
    }
    set sizes {}
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {$other eq $master} continue
            if {[regexp "^[string map {+ \\+} $family]_(\[0-9\]+)\$" [$other getName]]
                && ![eco_dont_use [$other getName]]
                && [$other getMTermCount] == [$master getMTermCount]} {
                lappend sizes $other
            }
        }
    }
    return $sizes
}

proc eco_dont_use {name} {
    foreach pattern $::eco_dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Slack of an endpoint pin or port, in ns
proc eco_slack {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports $name]
    }
    return [get_property $pins slack_max]
}

# Sum of the misses under the target over the watched endpoints
proc eco_cost {endpoints target} {
    set cost 0.0
    foreach endpoint $endpoints {
        set slack [eco_slack $endpoint]
        if {$slack < $target} {
            set cost [expr {$cost + $target - $slack}]
        }
    }
    return $cost
}

proc eco_hold {} {
    return [expr {[sta::worst_slack_cmd min] * 1e9}]
}

# Cells that may change size on a path: combinational, placed, not part
# of the clock network and not dont_touch
proc eco_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin is_port]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        if {[$master isSequential]} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

proc eco_upsize {target hold_floor max_moves} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $target -sort_by_slack]
    set watched {}
    set ::eco_missed 0
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        lappend watched [get_full_name $endpoint]
        if {![get_property $endpoint is_port]} {
            incr ::eco_missed
        }
    }
    puts [format "upsize: %d endpoints under %.3f ns, worst %.3f ns, hold %.3f ns" \
              [llength $watched] $target [expr {[sta::worst_slack_cmd max] * 1e9}] [eco_hold]]
    set hold_floor [expr {min($hold_floor, [eco_hold])}]
    set set_aside {}
    set moves {}
    while {[llength $moves] < $max_moves} {
        set cost [eco_cost $watched $target]
        if {$cost == 0.0} break
        # The worst endpoint under the target that is not set aside
        set worst ""
        foreach endpoint $watched {
            if {[lsearch -exact $set_aside $endpoint] >= 0} continue
            set slack [eco_slack $endpoint]
            if {$slack < $target && ($worst eq "" || $slack < $worst_slack)} {
                set worst $endpoint
                set worst_slack $slack
            }
        }
        if {$worst eq ""} break
        set pins [get_pins -quiet $worst]
        if {[llength $pins] == 0} { set pins [get_ports $worst] }
        set path [find_timing_paths -path_delay max -to $pins]
        # Every move that gains and keeps hold; of those that gain at least
        # four fifths of the most, the one that adds the least area
        set trials {}
        foreach inst [eco_path_cells $path] {
            set original [$inst getMaster]
            set area [expr {[$original getWidth] * [$original getHeight]}]
            foreach size [eco_sizes $original] {
                $inst swapMaster $size
                set trial [eco_cost $watched $target]
                if {$trial < $cost - 1e-4 && [eco_hold] >= $hold_floor} {
                    lappend trials [list $inst $size [expr {$cost - $trial}] \
                                        [expr {[$size getWidth] * [$size getHeight] - $area}]]
                }
                $inst swapMaster $original
            }
        }
        set best ""
        if {[llength $trials]} {
            set most [lindex [lsort -real -decreasing -index 2 $trials] 0 2]
            foreach trial [lsort -real -index 3 $trials] {
                if {[lindex $trial 2] >= 0.8 * $most} {
                    set best [lrange $trial 0 1]
                    set best_cost [expr {$cost - [lindex $trial 2]}]
                    break
                }
            }
        }
        if {$best eq ""} {
            puts [format "upsize: no gaining move on %s at %.3f ns, set aside" $worst $worst_slack]
            lappend set_aside $worst
            continue
        }
        lassign $best inst size
        set from [[$inst getMaster] getName]
        $inst swapMaster $size
        lappend moves [list [$inst getName] $from [$size getName]]
        puts [format "upsize: %s %s -> %s, misses %.3f -> %.3f ns, %s at %.3f ns" \
                  [$inst getName] $from [$size getName] $cost $best_cost $worst [eco_slack $worst]]
    }
    puts [format "upsize: %d cells resized, worst %.3f ns, hold %.3f ns" \
              [llength $moves] [expr {[sta::worst_slack_cmd max] * 1e9}] [eco_hold]]
    foreach endpoint $watched {
        puts [format "upsize: endpoint %-70s %.3f ns" $endpoint [eco_slack $endpoint]]
    }
    return $moves
}
