# ---------------------------------------------------------------
# fitter_shift.sdc : top constraints, scan shift mode
# ---------------------------------------------------------------

# ===============================================================
# Test clocks
# ===============================================================
# Both clock ports carry the same 25 MHz test clock in shift
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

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
# Shift holds the scan enable and the clock gates' test enable
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ===============================================================
# Port environment
# ===============================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports res_t*]

# ===============================================================
# Port budgets
# ===============================================================
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axil_arrival [at_mean_arrival axil_clk]
set test_budget  [expr {0.40 * 40.0}]

# Scan chains, the last one on axil_clk
set chains [llength [get_ports scan_in*]]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set axil_scan_in  scan_in\[[expr {$chains - 1}]\]
set axil_scan_out scan_out\[[expr {$chains - 1}]\]

# Core clock ports
set core_inputs  [get_ports [concat {hist_tdata* hist_tvalid hist_tlast res_tready rst_n scan_en test_mode
                                     bist_en bist_sel* bist_addr* bist_wdata* bist_men bist_wen bist_ren} $core_scan_in]]
set core_outputs [get_ports [concat {hist_tready res_tdata* res_tvalid res_tlast bist_rdata*} $core_scan_out]]
set_input_delay  {*}$core_arrival -max $test_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0.0          $core_inputs
set_output_delay {*}$core_arrival -max $test_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0          $core_outputs

# AXI4-Lite clock ports
set axil_inputs  [get_ports [concat {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                                     s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready axil_rst_n} $axil_scan_in]]
set axil_outputs [get_ports [concat {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                                     s_axil_rdata* s_axil_rresp* s_axil_rvalid} $axil_scan_out]]
set_input_delay  {*}$axil_arrival -max $test_budget $axil_inputs
set_input_delay  {*}$axil_arrival -min 0.0          $axil_inputs
set_output_delay {*}$axil_arrival -max $test_budget $axil_outputs
set_output_delay {*}$axil_arrival -min 0.0          $axil_outputs
