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
read_sdc $::env(VIEW_DIR)/$::env(VIEW_NAME)_views.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_latency -source 0 [all_clocks]

estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef

# The block uses TopMetal1 only for its supply pins, and the top lays its
# own straps exactly on them. A TopMetal1 obstruction would make those
# straps shorts, so the view leaves TopMetal1 open.
set view [open $::env(VIEW_DIR)/$::env(VIEW_NAME).lef]
set abstract [read $view]
close $view
set obstructions [string first "\n  OBS\n" $abstract]
set head [string range $abstract 0 $obstructions-1]
set tail [string range $abstract $obstructions end]
regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $tail "\n" tail
set view [open $::env(VIEW_DIR)/$::env(VIEW_NAME).lef w]
puts -nonewline $view $head$tail
close $view
