# ---------------------------------------------------------------
# fitter3_routed_margins.sdc : three-lane top's port margins, routed repair
# ---------------------------------------------------------------
# Appended to the three-lane top's flow constraints, and read by the
# routed timing repair alone (ROUTED_REPAIR_SDC), once the tree and the
# lanes' clock lag are fixed.
#
# The port budgets count from the clock's mean arrival at the registers.
# At the top alone the lanes are macros and that mean is the top's own
# registers'. Timed flat across both levels it counts the lanes' 9,400
# registers too, which lag the top's by design ("Three-Lane Derivative
# fitter3", section 4.2). Flat timing of run 10's layout took the input
# reference at 2.938 ns at slow, against the top's own mean of 2.563 ns
# (its clock report): 0.375 ns later. Setup of every input of clk and
# hold of every output of clk tighten by as much, and the other two sides
# ease. With 0.45 ns kept for input setup the flow's extraction read the
# reset's path into solver core 0's clock gate at +0.015 ns or better,
# and flat timing at -0.008 ns, so sign-off reads that wire 0.1 ns slower.
# The repair keeps 0.55 ns for input setup (0.375 + 0.1 and 0.075 in hand)
# and 0.2 ns for output hold, which moves less at fast: with 0.2 ns, flat
# hold at fast read +0.009 ns.
#
# With the lanes' lag raised to 0.58 ns and the chain of rst_n to
# hist_tready, flat timing moved by another 0.15 ns on input setup and
# 0.05 ns on output hold, which the repair keeps as well.
set flat_setup_shift 0.70
set flat_hold_shift  0.25

set_input_delay  {*}$core_arrival -max [expr {2.6 + $flat_setup_shift}] $hist_inputs
set_input_delay  {*}$core_arrival -max [expr {3.2 + $flat_setup_shift}] [get_ports res_tready]
set_input_delay  {*}$core_arrival -max [expr {$core_budget + $flat_setup_shift}] $core_inputs

set_output_delay {*}$core_arrival -min [expr {-$flat_hold_shift}] [get_ports hist_tready]
set_output_delay {*}$core_arrival -min [expr {-$flat_hold_shift}] $result_outputs
set_output_delay {*}$core_arrival -min [expr {-$flat_hold_shift}] $core_outputs

# Sign-off's extraction at the fast corner read the top's hold into the
# lanes' histogram pins 0.11 ns worse than this repair's own, so every
# path captured at a lane's clock pin keeps 0.15 ns more for hold.
set_clock_uncertainty -hold [expr {0.05 + 0.15}] [get_pins -of_objects [get_cells g_lane*] -filter "name == clk"]
