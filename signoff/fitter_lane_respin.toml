# Lifetime fitter, lane partition: metal-only respin
include = "signoff/fitter_lane.limits.toml"
design  = "build/respin/src/designs/fitter_lane.json"

# ===============================================================
# Respin database, frozen layers and goals
# ===============================================================
[files]
synth = "build/respin/synth/fitter_lane/fitter_lane.v"
def   = "build/flow/fitter_lane/results/ihp-sg13g2/fitter_lane/respin/6_final.def"
gds   = "build/flow/fitter_lane/results/ihp-sg13g2/fitter_lane/respin/6_final.gds"

[frozen]
start  = "build/flow/fitter_lane/results/ihp-sg13g2/fitter_lane/base/6_final.def"
keep   = ["placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the routed base, with base spare cells only"

# No base cell is added, moved, resized or removed
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ===============================================================
# Ports and modes
# ===============================================================
# Every lane port is registered on both sides of the boundary, and each
# side gets 40% of the period
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[mode]]
name = "func"
sdc  = ["constraints/fitter_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fitter_lane_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the flip-flops after the floorplan, and the chains are stitched by placement"

# ===============================================================
# Coverage exclusions
# ===============================================================
[[coverage.exclude]]
module = "lane_control"
text   = ["default: bist_rdata <= '0;"]
reason = "bist_sel of a lane is the top's select modulo 6, so it is 0 to 5 and the read-back case never takes its default"
