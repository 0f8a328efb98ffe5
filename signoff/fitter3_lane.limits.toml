# Lifetime fitter, three-lane derivative, lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

# Power on the whole workload run in the functional mode
[power]
mode = "func"
workload = "+test=workload"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Outline at 62% starting utilization at the three-lane aspect, from the
# lane's area with scan: 2,599.20 x 585.90 um
[[goal]]
figure = "die_area_um2"
max = 1523000

# Power recovery: at most 90% of the 55.1 mW of the layout before it
[[goal]]
figure = "power_mw"
max = 49.5
