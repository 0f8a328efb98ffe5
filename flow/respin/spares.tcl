# ---------------------------------------------------------------
# spares.tcl : spare cell lookup and rewiring for metal-only changes
# ---------------------------------------------------------------
set ::block  [ord::get_db_block]
set ::dbu    [$::block getDbUnitsPerMicron]
set ::taken  {}
set ::edited {}
set ::used   {}

# A spare is free while each of its inputs sits on a tie net of its own
# group and its output drives nothing but the scan chain
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set name [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && [[$load getMTerm] getName] ne "SCD"} {
                    return 0
                }
            }
        } elseif {$name ni {CLK SCD SCE}} {
            if {$net eq "NULL" || ![string match "spare_*_tie*" [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the cells on a list of nets, as the place to take a spare from
proc nets_center {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [inst_center [$iterm getInst]] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cells on [join [lmap net $nets {$net getName}]]"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Nearest free spare of one kind (nand2, nor2, inv, mux2, xor2, a21oi, flop)
proc take_spare {kind x y} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match "spare_*_${kind}_*" $name] || $name in $::taken} {
            continue
        }
        if {![spare_is_free $inst]} {
            continue
        }
        lassign [inst_center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no free $kind spare left"
    }
    lappend ::taken [$best getName]
    lappend ::used [list [$best getName] [[$best getMaster] getName] [expr {double($best_distance) / $::dbu}]]
    return $best
}

proc note_net {net} {
    if {$net ne "NULL" && $net ni $::edited} {
        lappend ::edited $net
    }
}

# Move one pin of a cell onto a net
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [$inst getName] has no pin $pin"
    }
    note_net [$iterm getNet]
    note_net $net

    # Spares and their ties are kept from repair by dont_touch, which
    # also refuses a rewire, so it is lifted around the edit
    set held [$inst isDoNotTouch]
    set old_net [$iterm getNet]
    set nets_held {}
    foreach touched [list $old_net $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend nets_held $touched
        }
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    foreach touched $nets_held {
        $touched setDoNotTouch 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "spares: net $name exists"
    }
    $net setSigType SIGNAL
    return $net
}

# A spare gate on a new output net, with its inputs given as pin net pairs
proc spare_gate {kind output_name inputs} {
    lassign [nets_center [dict values $inputs]] x y
    set inst [take_spare $kind $x $y]
    dict for {pin net} $inputs {
        rewire $inst $pin $net
    }
    set output [new_net $output_name]
    set out_pin [expr {$kind in {mux2} ? "X" : "Y"}]
    rewire $inst $out_pin $output
    return $output
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "spares: net [$net getName] has no driver"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Reroute every net whose pins changed, and nothing else by choice
proc route_edited_nets {drc_report} {
    foreach net $::edited {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    check_fanout 8
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}

# The library's fanout limit holds on every net that gained a load
proc check_fanout {limit} {
    foreach net $::edited {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > $limit} {
            error "spares: [$net getName] drives $loads loads, over $limit"
        }
    }
}

proc report_spares {} {
    foreach entry $::used {
        lassign $entry name master distance
        puts [format "spare used: %-28s %-18s %7.1f um from its nets' centre" $name $master $distance]
    }
    puts [format "spare cells used: %d, nets rerouted: %d" [llength $::used] [llength $::edited]]
}
