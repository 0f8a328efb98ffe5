# Lifetime fitter, three-lane derivative, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 92000

[limits]
ir_drop_pct = 1.5

# Power on the whole workload run in the functional mode, with the
# lanes' own figures added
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
name = "axil_clk"
modes = ["func"]
period_ns = 12.902
uncertainty_ns = [0.05, 0.19]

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

[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Outline at 62% starting utilization, from the trial synthesis of both
# levels: 3,727.20 x 1,863.54 um
[[goal]]
figure = "die_area_um2"
max = 6950000

[[goal]]
figure = "bench_lanes"
min = 3
max = 3

[[goal]]
figure = "lane_cycles_per_pixel"
value = "bench_pixel_cycles * bench_lanes"
max = 8400

[[goal]]
figure = "bench_latency_cycles"
min = 18500
max = 18500

# Power recovery: at most 90% of the 217.2 mW of the layout before it
[[goal]]
figure = "power_mw"
max = 195.5
