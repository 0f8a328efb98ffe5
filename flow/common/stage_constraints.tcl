# ---------------------------------------------------------------
# stage_constraints.tcl : a stage's database and its constraints
# ---------------------------------------------------------------
read_db $::env(STAGE_ODB)

# Port budgets count from the built tree once there is one
set built [regexp {^[4-6]_} [file tail $::env(STAGE_ODB)]]
set ::clock_tree_built $built
read_sdc $::env(STAGE_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
