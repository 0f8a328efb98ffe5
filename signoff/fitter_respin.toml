# Lifetime fitter, top level: metal-only respin
include = "signoff/fitter.limits.toml"
design  = "build/respin/src/design.json"

# axil_clk is clk divided by two outside the block, with rising edges
# aligned, so the two clocks are timed together and nothing crosses
# between them asynchronously
related_clocks = [["axil_clk", "clk"]]

# ===============================================================
# Respin database, frozen layers and goals
# ===============================================================
[files]
synth = "build/respin/synth/fitter/fitter.v"
def   = "build/flow/fitter/results/ihp-sg13g2/fitter/respin/6_final.def"
gds   = "build/flow/fitter/results/ihp-sg13g2/fitter/respin/6_final.gds"

[frozen]
start  = "build/flow/fitter/results/ihp-sg13g2/fitter/base/6_final.def"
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

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite byte addresses of 32-bit registers, whose two low bits the interface ignores"

# The kit's extra rules take about 75 minutes a deck on this die, as in
# the base, whose layers below Metal1 the respin keeps
[decks]
extra_rules = false

# ===============================================================
# Lane and modes
# ===============================================================
[[macro]]
name = "fitter_lane"
lef  = "build/flow/fitter_lane/views_respin/fitter_lane.lef"
gds  = "build/flow/fitter_lane/results/ihp-sg13g2/fitter_lane/respin/6_final.gds"
# The lane's timing views of each corner are written from the lane's own
# sign-off parasitics of that corner (make lane-timing-views)
lib  = { slow = "build/views/respin/lane/fitter_lane_slow.lib", typical = "build/views/respin/lane/fitter_lane_typ.lib", fast = "build/views/respin/lane/fitter_lane_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/fitter.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fitter_shift.sdc"]

# Checks bound into the design: the state of every control register in
# and after each reset, and every clock gate passing the clock in test
# mode. They reach inside the design, which the design.json bench may
# not, so they run as a bench of their own.
[[extra_bench]]
top      = "fitter_tb"
files    = ["build/respin/src/tb/fitter_tb_checks.sv", "build/respin/src/tb/fitter_tb.sv"]
plusargs = ["+test=resets +verilator+rand+reset+2 +verilator+seed+1 +cases=build/respin/src/tests/cases"]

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
