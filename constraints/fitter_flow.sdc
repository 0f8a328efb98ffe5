# ---------------------------------------------------------------
# fitter_flow.sdc : top constraints for layout, scan left free
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================
# axil_clk is divided from clk outside the block with aligned rising
# edges, so the two are timed together as one synchronous pair.
create_clock -name clk      -period  6.451 [get_ports clk]
create_clock -name axil_clk -period 12.902 [get_ports axil_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may deliver axil_clk up to 0.15 ns before or after clk at the
# pins, so the paths between the two get that much more hold margin here.
# Sign-off times them with the skew by the skew check.
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks axil_clk] -to [get_clocks clk]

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
set_load 0.020 [get_ports res_t*]

# ===============================================================
# Port budgets
# ===============================================================
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axil_arrival [at_mean_arrival axil_clk]

# Histogram stream, west
set hist_inputs [get_ports {hist_tdata* hist_tvalid hist_tlast}]
set_input_delay  {*}$core_arrival -max 2.6 $hist_inputs
set_input_delay  {*}$core_arrival -min 0.0 $hist_inputs
set_output_delay {*}$core_arrival -max 2.6 [get_ports hist_tready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports hist_tready]

# Result stream, east
set result_outputs [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core_arrival -max 3.2 $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs
set_input_delay  {*}$core_arrival -max 3.2 [get_ports res_tready]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports res_tready]

# AXI4-Lite, north
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$axil_arrival -max 5.8 $axil_inputs
set_input_delay  {*}$axil_arrival -min 0.0 $axil_inputs
set_output_delay {*}$axil_arrival -max 5.8 $axil_outputs
set_output_delay {*}$axil_arrival -min 0.0 $axil_outputs

# Scan chains, the last one on axil_clk
set chains [llength [get_ports scan_in*]]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set axil_scan_in  [get_ports scan_in\[[expr {$chains - 1}]\]]
set axil_scan_out [get_ports scan_out\[[expr {$chains - 1}]\]]

# Core controls, BIST and core scan, 40% of clk
set core_budget  [expr {0.40 * 6.451}]
set core_inputs  [get_ports [concat {rst_n scan_en test_mode bist_en bist_sel* bist_addr* bist_wdata*
                                     bist_men bist_wen bist_ren} $core_scan_in]]
set core_outputs [get_ports [concat bist_rdata* $core_scan_out]]
set_input_delay  {*}$core_arrival -max $core_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0.0          $core_inputs
set_output_delay {*}$core_arrival -max $core_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0          $core_outputs

# AXI4-Lite reset and scan, 40% of axil_clk
set axil_budget [expr {0.40 * 12.902}]
set_input_delay  {*}$axil_arrival -max $axil_budget [get_ports axil_rst_n]
set_input_delay  {*}$axil_arrival -min 0.0          [get_ports axil_rst_n]
set_input_delay  {*}$axil_arrival -max $axil_budget $axil_scan_in
set_input_delay  {*}$axil_arrival -min 0.0          $axil_scan_in
set_output_delay {*}$axil_arrival -max $axil_budget $axil_scan_out
set_output_delay {*}$axil_arrival -min 0.0          $axil_scan_out
