# ---------------------------------------------------------------
# post_route.tcl : timing repair on the extracted routed layout
# ---------------------------------------------------------------
# The global route's estimate was seen 0.3 ns too kind on weak cells
# that drive long wires into the SRAMs, so timing is repaired once more
# on extracted parasitics, and routed again, before fill.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]

# A level's capacitance margin holds in the routed repair too, where set
set design_args {}
if {[info exists ::env(CAP_MARGIN)]} {
    set design_args [list -design_args [list -cap_margin $::env(CAP_MARGIN)]]
}

# A level may time its ports tighter for this repair alone
# (ROUTED_REPAIR_SDC), read as after the tree is built. No later stage
# reads it: they load the stage's own SDC.
if {[info exists ::env(ROUTED_REPAIR_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $::env(ROUTED_REPAIR_SDC)
}

repair_routed_timing -rounds 3 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -setup_margin $setup_margin \
    -hold_margin 0.02 {*}$design_args

# Sign-off's antenna check read a net into an SRAM's BIST address pin at a
# ratio of 243 where the router's own check read none over 200. Where
# ANTENNA_RATIO_MARGIN is set, antennas are repaired once more below the
# ratios by that margin, in percent, and the repaired nets routed again,
# as the flow's own loop does, until the router's check passes.
if {[info exists ::env(ANTENNA_RATIO_MARGIN)]} {
    set rounds 0
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route {*}$::all_args
    while {[check_antennas]} {
        if {[incr rounds] == 3} {
            error "post_route: antenna violations remain after three repairs with margin"
        }
        repair_antennas
        detailed_route {*}$::all_args
    }
}
