# ---------------------------------------------------------------
# write_abstract.tcl : abstract LEF of a routed level
# ---------------------------------------------------------------
# Reads ABSTRACT_ODB unless a database is already loaded, as when the
# lane's timing views source this after their own session
if {[info exists ::env(ABSTRACT_ODB)]} {
    read_db $::env(ABSTRACT_ODB)
}

set lef $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# ===============================================================
# Obstructions
# ===============================================================
# TopMetal1 of the block holds nothing but the supply ring and straps.
# The block-wide obstruction that the abstract puts on it would cover the
# supply pins and turn every via from the chip's TopMetal2 grid into a
# short, so it is taken out.
set view [open $lef]
set lines [split [read $view] \n]
close $view

set kept {}
set section {}
set layer {}
set removed 0
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        OBS   { set section OBS }
        LAYER { set layer [lindex $words 1] }
        END   { set section {} }
    }
    if {$section eq "OBS" && $layer eq "TopMetal1" && [lindex $words 0] in {LAYER RECT POLYGON}} {
        incr removed
        continue
    }
    lappend kept $line
}
if {!$removed} {
    error "write_abstract: $lef has no TopMetal1 obstruction to take out"
}

set view [open $lef w]
puts -nonewline $view [join $kept \n]
close $view
puts "write_abstract: $removed TopMetal1 obstruction lines taken out of $lef"

# ===============================================================
# Supply straps as pins
# ===============================================================
# The lane's straps are its supply pins already, so only the top adds
# them (ABSTRACT_STRAP_PINS = 1).
if {![info exists ::env(ABSTRACT_STRAP_PINS)] || !$::env(ABSTRACT_STRAP_PINS)} {
    return
}

# Over the lanes the straps are drawn as wires after the grid, so they
# are no pin shapes. With the obstruction gone, every TopMetal1 wire of a
# supply net is added to the port of that net's pin, so that the abstract
# shows all metal of the layer and the chip's grid can land on any of it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added 0
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "write_abstract: no supply net $net_name"
    }
    set rects {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set rect [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            if {$rect ni $rects} {
                lappend rects $rect
            }
        }
    }
    if {![llength $rects]} {
        error "write_abstract: $net_name has no TopMetal1 wires"
    }
    dict set straps $net_name $rects
}

set lines $kept
set kept {}
set pin {}
set shapes {}
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        PIN  { set pin [lindex $words 1]; set shapes {} }
        RECT { lappend shapes [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lrange $words 1 4]] }
    }
    if {[dict exists $straps $pin] && $words eq {END}} {
        set wires [lmap rect [dict get $straps $pin] {expr {$rect in $shapes ? [continue] : $rect}}]
        lappend kept "      LAYER TopMetal1 ;" {*}$wires
        incr added [llength $wires]
        dict unset straps $pin
    }
    lappend kept $line
}
if {[dict size $straps]} {
    error "write_abstract: no pin for [dict keys $straps] in $lef"
}

set view [open $lef w]
puts -nonewline $view [join $kept \n]
close $view
puts "write_abstract: $added TopMetal1 supply wires added to the supply pins"
