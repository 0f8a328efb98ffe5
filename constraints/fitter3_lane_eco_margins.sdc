# ---------------------------------------------------------------
# fitter3_lane_eco_margins.sdc : three-lane lane's margins, setup ECO
# ---------------------------------------------------------------
# Appended to fitter_lane.sdc for the three-lane lane's setup ECO alone.

# The three-lane top carries each lane's scan outputs to its own ports
# on the south edge, which keep 40% of the period outside. The lanes'
# clock lags the top's registers by 0.58 ns, and the top's wire from the
# northern lane takes 0.47 ns, so the lane's scan outputs are timed
# against 40% of the period plus 1.05 ns here.
set_output_delay {*}$core_arrival -max [expr {$lane_budget + 0.58 + 0.47}] [get_ports scan_out*]
