# Lifetime fitter, three-lane derivative, top level: implementation
include = "signoff/fitter3.limits.toml"
design  = "build/fitter3/src/design.json"

# axil_clk is clk divided by two outside the block, with rising edges
# aligned, so the two clocks are timed together and nothing crosses
# between them asynchronously
related_clocks = [["axil_clk", "clk"]]

# The top's layout is the variant eco: the routed database after the
# setup ECO that is timed on sign-off's parasitics (flow/timing_eco.mk).
# That stage extracts the routed database before it with
# -D top_variant=base.
[vars]
top_variant = "eco"

[files]
synth = "build/fitter3/flow/fitter3/synth/fitter3.v"
def   = "build/fitter3/flow/fitter3/results/ihp-sg13g2/fitter3/$top_variant/6_final.def"
gds   = "build/fitter3/flow/fitter3/results/ihp-sg13g2/fitter3/$top_variant/6_final.gds"

[[macro]]
name = "fitter3_lane"
lef  = "build/fitter3/flow/fitter3_lane/views/fitter3_lane.lef"
gds  = "build/fitter3/flow/fitter3_lane/results/ihp-sg13g2/fitter3_lane/eco/6_final.gds"
# The lane's timing views of each corner are written from the lane's own
# sign-off parasitics of that corner (make lane-timing-views PART=fitter3)
lib  = { slow = "build/fitter3/views/base/lane/fitter3_lane_slow.lib", typical = "build/fitter3/views/base/lane/fitter3_lane_typ.lib", fast = "build/fitter3/views/base/lane/fitter3_lane_fast.lib" }

# The kit's extra rules take over an hour a deck on a die of this size.
# The lanes, which hold most of the cells, pass them in their own
# sign-off, so the top runs the main rules, as the two-lane top does.
[decks]
extra_rules = false

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite byte addresses of 32-bit registers, whose two low bits the interface ignores"

[[mode]]
name = "func"
sdc  = ["constraints/fitter.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fitter_shift.sdc"]

# Checks bound into the design: the state of every control register in
# and after each reset, and every clock gate passing the clock in test
# mode. They reach inside the design, which the design file's bench may
# not, so they run as a bench of their own.
[[extra_bench]]
top      = "fitter_tb"
files    = ["build/fitter3/src/tb/fitter_tb_checks.sv", "build/fitter3/src/tb/fitter_tb.sv"]
plusargs = ["+test=resets +verilator+rand+reset+2 +verilator+seed+1 +cases=build/fitter3/src/tests/cases"]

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
