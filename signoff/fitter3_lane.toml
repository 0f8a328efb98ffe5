# Lifetime fitter, three-lane derivative, lane partition: implementation
include = "signoff/fitter3_lane.limits.toml"
design  = "build/fitter3/src/designs/fitter3_lane.json"

# The lane's layout is the variant eco: the routed database after the
# setup ECO that is timed on sign-off's parasitics (flow/timing_eco.mk).
# That stage extracts the routed database before it with
# -D lane_variant=base.
[vars]
lane_variant = "eco"

[files]
synth = "build/fitter3/flow/fitter3_lane/synth/fitter3_lane.v"
def   = "build/fitter3/flow/fitter3_lane/results/ihp-sg13g2/fitter3_lane/$lane_variant/6_final.def"
gds   = "build/fitter3/flow/fitter3_lane/results/ihp-sg13g2/fitter3_lane/$lane_variant/6_final.gds"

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
