# ---------------------------------------------------------------
# write_lib.tcl : one corner's timing view of a routed level
# ---------------------------------------------------------------
# Only this corner's libraries are loaded. With several corners in one
# session, the fast view takes the slow corner's clock-to-output.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# ===============================================================
# Constraints
# ===============================================================
# write_timing_model counts the driving cell of the inputs into every arc
# of the view, so the SDC is read without its set_driving_cell lines
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]

set undriven $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_LIB)]]_undriven.sdc
set target [open $undriven w]
puts $target $constraints
close $target
puts "write_lib: $dropped set_driving_cell lines left out of $undriven"

set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

# ===============================================================
# Parasitics
# ===============================================================
read_spef $::env(VIEW_SPEF)

# ===============================================================
# Timing view
# ===============================================================
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
puts "write_lib: $::env(VIEW_LIB) written at $::env(VIEW_CORNER)"
