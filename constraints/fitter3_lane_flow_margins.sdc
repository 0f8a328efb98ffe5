# ---------------------------------------------------------------
# fitter3_lane_flow_margins.sdc : three-lane lane's flow-only margins
# ---------------------------------------------------------------
# Appended to fitter_lane_flow.sdc for the three-lane lane's layout only.

# rst_n masks every SRAM enable in the lane without a register. The
# three-lane top reaches the lanes' rst_n pins 0.71 ns after its own
# port, against the 0.65 ns that the lane's 50% allows, and sign-off's
# extraction reads the lane's part of the path into the response SRAM's
# BIST enable 0.25 ns slower than the flow's own. The lane's reset paths
# are therefore built against 50% of the period plus 0.40 ns.
set_input_delay {*}$core_arrival -max [expr {0.50 * 6.451 + 0.40}] [get_ports rst_n]
