# ---------------------------------------------------------------
# write_views.tcl : one corner's timing view and the LEF of a block
# ---------------------------------------------------------------
# One corner per session. With several corners loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses above.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# The SDC's driving cell would be counted into every arc of the view, so
# the constraints are read without it
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set undriven [open $::env(VIEW_DIR)/$::env(VIEW_NAME)_views.sdc w]
puts $undriven $constraints
close $undriven

set ::clock_tree_built 1
read_sdc $::env(VIEW_DIR)/$::env(VIEW_NAME)_views.sdc
set_propagated_clock [all_clocks]

# ===============================================================
# Parasitics
# ===============================================================
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^[56]_} [file tail $::env(VIEW_ODB)]]} {
    set spef $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ===============================================================
# Timing view
# ===============================================================
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) \
    $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib

# ===============================================================
# Abstract
# ===============================================================
set lef $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract blocks TopMetal1 over the whole block, although the block
# has nothing on it but its supply straps, which are its pins (signals
# end at Metal5). The top lays its own straps exactly on these, and the
# block-wide obstruction would turn them into shorts, so the TopMetal1
# obstruction is taken out.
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
    error "write_views: the abstract has no TopMetal1 obstruction to take out"
}

set view [open $lef w]
puts -nonewline $view [join $kept \n]
close $view
puts "write_views: $removed TopMetal1 obstruction lines taken out of $lef"
