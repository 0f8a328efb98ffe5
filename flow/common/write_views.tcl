# ---------------------------------------------------------------
# write_views.tcl : a block's layout views for the top's flow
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
# The platform's single rule set gives nominal RC, so these views are the
# top flow's estimate at every corner. Sign-off and the hand-off views
# use the sign-off extraction of each corner instead.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^[56]_} [file tail $::env(VIEW_ODB)]]} {
    set spef $::env(VIEW_DIR)/$::env(VIEW_NAME)_nominal_rc.spef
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
    $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER)_nominal_rc.lib

# ===============================================================
# Abstract
# ===============================================================
set ::env(ABSTRACT_LEF) $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
source [file join [file dirname [info script]] write_abstract.tcl]
