# ---------------------------------------------------------------
# post_route.tcl : timing repair on the extracted routed layout
# ---------------------------------------------------------------
# The global route's estimate was seen 0.3 ns too kind on weak cells
# that drive long wires into the SRAMs, so timing is repaired once more
# on extracted parasitics, and routed again, before fill.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_routed_timing -rounds 3 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -setup_margin $setup_margin \
    -hold_margin 0.02
