# ---------------------------------------------------------------
# config.mk : three-lane derivative's top layout settings
# ---------------------------------------------------------------
# The two-lane top's settings and scripts, with three fitter3_lane
# macros stacked north to south
include $(PROJECT_ROOT)/flow/fitter/config.mk

export DESIGN_NAME     = fitter3
export DESIGN_NICKNAME = fitter3
export LANE_MASTER     = fitter3_lane

LANE_VIEWS := $(FLOW_BUILD)/fitter3_lane/views
LANE_GDS   := $(FLOW_BUILD)/fitter3_lane/results/ihp-sg13g2/fitter3_lane/eco/6_final.gds

# ===============================================================
# Inputs
# ===============================================================
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/fitter3/synth/fitter3.v

# The flow's constraints with the margins of constraints/fitter3_flow_margins.sdc
export SDC_FILE            = $(FLOW_BUILD)/fitter3_flow.sdc

# No released layout constrains this top, so it optimizes from its first
# placement against the lane's timing views of each corner, written from
# the lane's own sign-off parasitics of that corner (make
# lane-timing-views PART=fitter3). The flow stops when one is missing.
LANE_TIMING_slow := $(filter %_slow.lib,$(TOP_LANE_LIBS))
LANE_TIMING_fast := $(filter %_fast.lib,$(TOP_LANE_LIBS))
LANE_TIMING_typ  := $(filter %_typ.lib,$(TOP_LANE_LIBS))
$(foreach corner,slow fast typ,\
    $(if $(wildcard $(LANE_TIMING_$(corner))),,\
        $(error the lane's $(corner) timing view '$(LANE_TIMING_$(corner))' is missing: run make lane-timing-views PART=fitter3)))

export ADDITIONAL_LEFS      = $(LANE_VIEWS)/fitter3_lane.lef
export ADDITIONAL_GDS       = $(LANE_GDS)
export ADDITIONAL_SLOW_LIBS = $(LANE_TIMING_slow)
export ADDITIONAL_FAST_LIBS = $(LANE_TIMING_fast)
export ADDITIONAL_TYP_LIBS  = $(LANE_TIMING_typ)

# ===============================================================
# Floorplan
# ===============================================================
# rst_n at the west end of its edge, since the northern lane's pin lies
# 1.7 mm above the south edge, and the solver at mid-height against the
# lanes, over this share of the east column's width
export TOP_RESET_PIN_SPAN    = 20
export POST_MACRO_PLACE_TCL  = $(PROJECT_ROOT)/flow/fitter3/regions.tcl
export SOLVER_REGION_WIDTH   = 0.6
export SOLVER_REGION_DENSITY = 0.6

# ===============================================================
# Clock tree
# ===============================================================
# The lanes' clock pins are delayed to the top's registers after the
# axil_clk match, before the repair. At a lag of 0.5 ns, with the chain
# from rst_n to hist_tready beside the port, the top's registers ended
# 0.23 ns later than the match expected, and flat timing read rst_n into
# lane 0 0.14 ns short.
export CLOCK_MATCH_TCL = $(PROJECT_ROOT)/flow/fitter3/lane_clock_match.tcl
export LANE_CLOCK_LAG  = 0.58

# ===============================================================
# Placement
# ===============================================================
# rst_n's own trunk up the lanes' east edges, and the lanes' scan input
# buffers beside their pins
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/fitter3/post_global_place.tcl

# The lanes' BIST read-back outputs drive 1.5 mm and more to the north-east
# corner. Sign-off's largest wire capacitance read two of them at 310 fF
# against the lane view's 300 fF, so every repair keeps 20% in hand.
export CAP_MARGIN = 20

# ===============================================================
# Route
# ===============================================================
# As at the lane, antennas are repaired with a margin after the routed
# timing repair
export ANTENNA_RATIO_MARGIN = 10

# Timed flat, the lanes' lag moves the port budgets' reference later, so
# the routed timing repair holds the ports of clk to the margins of
# constraints/fitter3_routed_margins.sdc
export ROUTED_REPAIR_SDC = $(FLOW_BUILD)/fitter3_routed.sdc
