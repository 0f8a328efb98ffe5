# Lifetime fitter, three-lane derivative, lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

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
# frozen lane's core area with row and site rounding
[[goal]]
figure = "die_area_um2"
max = 1530000
