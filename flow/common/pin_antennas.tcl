# ---------------------------------------------------------------
# pin_antennas.tcl : gate and diffusion areas on a block's LEF pins
# ---------------------------------------------------------------
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set level $::env(ANTENNA_LEVEL)
if {[$block getName] ne $level} {
    error "pin_antennas: the database holds [$block getName], not $level"
}

# ===============================================================
# Areas behind each pin
# ===============================================================
# Gate area is summed over every cell input on the pin's net, diffusion
# area over every driver and antenna diode on it. A cell pin without the
# value that its direction needs stops the script, because a missing
# value would otherwise be written as a smaller area.
proc area_sum {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return $sum
}

proc stop_on_faults {faults outcome} {
    if {![llength $faults]} {
        return
    }
    foreach fault [lrange $faults 0 49] {
        puts "pin_antennas: $fault"
    }
    error "pin_antennas: [llength $faults] faults, $outcome"
}

# Highest routing layer of a net's wire inside the block. A net without
# wire, as in a layout before detailed routing, takes the technology's
# highest layer. The decoder's opcodes 6 and 7 are vias, and 12 ends.
proc top_layer {net layer} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set tech [ord::get_db_tech]
        return [$tech findRoutingLayer [$tech getRoutingLayerCount]]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            6       { set reached [[$decoder getVia] getTopLayer] }
            7       { set reached [[$decoder getTechVia] getTopLayer] }
            default { set reached [$decoder getLayer] }
        }
        if {$reached ne "NULL" && [$reached getRoutingLevel] > [$layer getRoutingLevel]} {
            set layer $reached
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $layer
}

# Inputs that the design leaves unread, such as address bits below the
# word, are named in ANTENNA_UNLOADED. Any other input without a gate
# behind it is a fault.
set unloaded_pins [expr {[info exists ::env(ANTENNA_UNLOADED)] ? $::env(ANTENNA_UNLOADED) : {}}]

set faults {}
array set gate_area {}
array set diff_area {}
array set gate_layer {}
array set diff_layer {}

foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} {
        lappend faults "$pin: direction $direction has no antenna rule here"
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend faults "$pin: no net"
        continue
    }

    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set cell  "[[$iterm getInst] getName]/[$mterm getName] ([[$mterm getMaster] getName])"
        set cell_diff [area_sum [$mterm getDiffArea]]
        set cell_gate 0.0
        if {[$mterm hasDefaultAntennaModel]} {
            set cell_gate [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]
        }
        switch -- [$mterm getIoType] {
            INPUT {
                if {$cell_gate <= 0 && $cell_diff <= 0} {
                    lappend faults "$pin: $cell has neither gate nor diffusion area"
                }
            }
            OUTPUT {
                if {$cell_diff <= 0} {
                    lappend faults "$pin: $cell drives the net without diffusion area"
                }
            }
            default {
                if {$cell_gate <= 0 && $cell_diff <= 0} {
                    lappend faults "$pin: $cell has no antenna area"
                }
            }
        }
        set gate [expr {$gate + $cell_gate}]
        set diff [expr {$diff + $cell_diff}]
    }

    set unloaded [expr {[lsearch -exact $unloaded_pins $pin] >= 0}]
    if {$direction eq "INPUT" && $gate <= 0 && !$unloaded} {
        lappend faults "$pin: net [$net getName] reaches no gate"
    }
    if {$unloaded && $gate > 0} {
        lappend faults "$pin: listed as unloaded, but net [$net getName] reaches gates"
    }
    if {$unloaded && $gate <= 0} {
        puts "pin_antennas: $pin reaches no gate, as listed"
    }
    if {$direction eq "OUTPUT" && $diff <= 0} {
        lappend faults "$pin: net [$net getName] has no driver"
    }

    set layer {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            break
        }
        break
    }
    if {$layer eq {}} {
        lappend faults "$pin: no pin shape"
        continue
    }

    set gate_area($pin)  $gate
    set diff_area($pin)  $diff
    set gate_layer($pin) [$layer getName]
    set diff_layer($pin) [[top_layer $net $layer] getName]
}

# ===============================================================
# Abstract
# ===============================================================
# Each pin's gate and diffusion statements are written anew, in the
# order of LEF 5.8: partial metal and cut areas, diffusion area, the oxide
# model, gate area, then the model's ratios. Partial areas and ratios that
# the abstract writer gave for the wires inside the block are kept.
# The gate area stands on the pin's own layer, the lowest at which a wire
# of the parent can meet it, and the diffusion area on the highest layer
# of the net inside the block, since only from there on does it surely
# discharge the parent's wire.
set lef $::env(ANTENNA_LEF)
set view [open $lef]
set lines [split [read $view] \n]
close $view

set indent  "    "
set kept    {}
set pin     {}
set written 0
array set seen {}

foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    set key   [lindex $words 0]

    if {$pin eq {}} {
        if {$key eq "PIN"} {
            set pin     [lindex $words 1]
            set head    [list $line]
            set partial {}
            set ratios  {}
            set body    {}
        } else {
            lappend kept $line
        }
        continue
    }

    switch -glob -- $key {
        ANTENNAPARTIAL* { lappend partial $line }
        ANTENNAMAX*     { lappend ratios $line }
        ANTENNADIFFAREA - ANTENNAGATEAREA - ANTENNAMODEL {}
        DIRECTION - USE - SHAPE - TAPERRULE - NETEXPR - MUSTJOIN {
            if {$body eq {}} {
                lappend head $line
            } else {
                lappend body $line
            }
        }
        default { lappend body $line }
    }
    if {$key ne "END" || [lindex $words 1] ne $pin} {
        continue
    }

    # Pin complete
    set out $head
    if {[info exists gate_area($pin)]} {
        set seen($pin) 1
        incr written
        lappend out {*}$partial
        if {$diff_area($pin) > 0} {
            lappend out [format "%sANTENNADIFFAREA %.6f LAYER %s ;" $indent $diff_area($pin) $diff_layer($pin)]
        }
        if {$gate_area($pin) > 0} {
            lappend out "${indent}ANTENNAMODEL OXIDE1 ;"
            lappend out [format "%sANTENNAGATEAREA %.6f LAYER %s ;" $indent $gate_area($pin) $gate_layer($pin)]
            lappend out {*}$ratios
        }
    }
    lappend kept {*}$out {*}$body
    set pin {}
}

foreach name [array names gate_area] {
    if {![info exists seen($name)]} {
        lappend faults "$name: not in $lef"
    }
}
stop_on_faults $faults "$lef left unchanged"

set view [open $lef w]
puts -nonewline $view [join $kept \n]
close $view

# ===============================================================
# Read back
# ===============================================================
read_lef -library $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "pin_antennas: $lef holds no macro $level"
}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists gate_area($pin)]} {
        lappend faults "$pin: in the abstract, not among the database's signal pins"
        continue
    }
    set gate 0.0
    if {[$mterm hasDefaultAntennaModel]} {
        set gate [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]
    }
    set diff [area_sum [$mterm getDiffArea]]
    if {abs($gate - $gate_area($pin)) > 1e-5 || abs($diff - $diff_area($pin)) > 1e-5} {
        lappend faults "$pin: read back as gate $gate, diffusion $diff"
    }
    unset gate_area($pin)
}
foreach name [array names gate_area] {
    lappend faults "$name: not read back"
}
stop_on_faults $faults "$lef does not read back as written"
puts "pin_antennas: gate and diffusion areas of $written pins written into $lef and read back"
