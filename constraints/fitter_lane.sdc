# ---------------------------------------------------------------
# fitter_lane.sdc : lane constraints, functional mode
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
# Mode
# ===============================================================
# Scan and test controls are static in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# ===============================================================
# SRAM BIST enable
# ===============================================================
# A_BIST_EN has no timing check in the SRAM Liberty, so its path would be
# untimed. The wrapper holds every access off for a whole cycle before
# and after the pin changes, so any bound under the period is safe. The
# 2.0 ns bound, under a third of the period, keeps the driving register
# beside the macro.
set_max_delay 2.0 -ignore_clock_latency -to [get_pins -hierarchical */A_BIST_EN]
