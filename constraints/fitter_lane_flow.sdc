# ---------------------------------------------------------------
# fitter_lane_flow.sdc : lane constraints for layout, scan left free
# ---------------------------------------------------------------

# ===============================================================
# Core clock
# ===============================================================
create_clock -name clk -period 6.451 [get_ports clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ===============================================================
# Scan controls
# ===============================================================
# scan_en and test_mode are left free, so that the shift paths get hold
# repair here. Sign-off holds them by case analysis in each mode.

# Both are static in functional mode and change only between shift and
# capture, which sign-off times in shift mode at 40 ns. Their setup at the
# core period is no real path, so only their hold is timed here.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ===============================================================
# Port environment
# ===============================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ===============================================================
# Port budgets
# ===============================================================
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set lane_budget  [expr {0.40 * 6.451}]

set_input_delay  {*}$core_arrival -max $lane_budget [all_inputs -no_clocks]
set_input_delay  {*}$core_arrival -min 0.0          [all_inputs -no_clocks]
set_output_delay {*}$core_arrival -max $lane_budget [all_outputs]
set_output_delay {*}$core_arrival -min 0.0          [all_outputs]

# The top drives rst_n straight from its own port, whose outside delay
# is 40% of the period as well, and adds its wire to the lanes. The
# lane's reset tree is therefore built against 50% here, while sign-off
# holds the lane to the 40% above.
set_input_delay  {*}$core_arrival -max [expr {0.50 * 6.451}] [get_ports rst_n]

# ===============================================================
# SRAM BIST enable
# ===============================================================
# A_BIST_EN has no timing check in the SRAM Liberty, so its path would be
# untimed. The wrapper holds every access off for a whole cycle before
# and after the pin changes, so any bound under the period is safe. The
# 2.0 ns bound, under a third of the period, keeps the driving register
# beside the macro.
set_max_delay 2.0 -ignore_clock_latency -to [get_pins -hierarchical */A_BIST_EN]
