# ---------------------------------------------------------------
# fitter3_eco_margins.sdc : three-lane top's flat margins, setup ECO
# ---------------------------------------------------------------
# Appended to fitter.sdc for the three-lane top's setup ECO alone.

# Timed flat across both levels, the port budgets count from the mean
# over the lanes' registers too, which lag the top's by design, so every
# input of clk arrives later against the top's registers. Flat timing of
# run T's layout read rst_n into u_ingest 0.40 ns worse than the top's
# own sign-off timing, so the ECO keeps 0.45 ns more for input setup.
set flat_setup_shift 0.45

set_input_delay {*}$core_arrival -max [expr {2.6 + $flat_setup_shift}] $hist_inputs
set_input_delay {*}$core_arrival -max [expr {3.2 + $flat_setup_shift}] [get_ports res_tready]
set_input_delay {*}$core_arrival -max [expr {$core_budget + $flat_setup_shift}] $core_inputs
