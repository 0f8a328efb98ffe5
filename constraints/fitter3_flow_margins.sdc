# ---------------------------------------------------------------
# fitter3_flow_margins.sdc : three-lane top's flow-only margins
# ---------------------------------------------------------------
# Appended to fitter_flow.sdc for the three-lane top's layout only.

# The lanes' clock lags the top's registers, so timed across both levels
# the clock's mean arrival moves about 0.2 ns later, and the result
# outputs' hold tightens by as much. The flow keeps that in hand.
set_output_delay {*}$core_arrival -min -0.2 $result_outputs
