# ---------------------------------------------------------------
# config.mk : top layout settings by stage
# ---------------------------------------------------------------
include $(FLOW_BUILD)/outline.mk

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = fitter
export DESIGN_NICKNAME = fitter

LEVEL_DIR  := $(PROJECT_ROOT)/flow/fitter
COMMON_DIR := $(PROJECT_ROOT)/flow/common
LANE_VIEWS := $(FLOW_BUILD)/fitter_lane/views
LANE_GDS   := $(FLOW_BUILD)/fitter_lane/results/ihp-sg13g2/fitter_lane/base/6_final.gds

# The floorplan, grid, strap, antenna, region and reset trunk scripts
# find the lanes by this master name
export LANE_MASTER = fitter_lane

# ===============================================================
# Inputs
# ===============================================================
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/fitter/synth/fitter.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/fitter_flow.sdc

# The lane is a hard macro with its abstract and a view per corner.
# These views carry the lane's wires at nominal RC at every corner, the
# layout's estimate while it optimizes. Sign-off times the top with the
# lane's views at each corner's own parasitics.
export ADDITIONAL_LEFS      = $(LANE_VIEWS)/fitter_lane.lef
export ADDITIONAL_GDS       = $(LANE_GDS)
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/fitter_lane_slow_nominal_rc.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/fitter_lane_fast_nominal_rc.lib
export ADDITIONAL_TYP_LIBS  = $(LANE_VIEWS)/fitter_lane_typ_nominal_rc.lib
export CORNERS              = slow fast

# ===============================================================
# Floorplan
# ===============================================================
export DIE_AREA             = $(TOP_DIE_AREA)
export CORE_AREA            = $(TOP_CORE_AREA)
export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/routing.tcl
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(LEVEL_DIR)/pins.tcl

# rst_n at the west end of its edge, nearest the lanes' reset pins and
# the channel that its chain to hist_tready takes
export TOP_RESET_PIN_SPAN   = 20
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/regions.tcl
export MACRO_PLACE_HALO     = 6 6
export TAPCELL_TCL          = $(COMMON_DIR)/rows.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL         = $(LEVEL_DIR)/lane_straps.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# The lanes' north and south edges carry no pins, so the keep-out there
# is half a row. That leaves six rows in the channel between lanes for
# the clock and repair buffers of nets that cross the die.
export MACRO_KEEPOUT_X      = 6.0
export MACRO_KEEPOUT_Y      = 1.89

# ===============================================================
# Placement
# ===============================================================
# The east column holds its own cells at about 62%. At a target just
# above that, the placer spilled them into the ingest column, 2 mm from
# the rest of their logic.
export PLACE_DENSITY         = 0.72
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# Spare cell groups, seeded after global placement and fixed once
# legalized. The ratio keeps margin over the specification's 2%, since
# the tree and the repairs still add cell area.
export SPARE_PITCH           = 150
export SPARE_MIN_FRACTION    = 0.05
export SPARE_AREA_RATIO      = 0.025
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/spare_fix.tcl

# Scan chains by placement: four core chains, then the AXI4-Lite chain
export SCAN_CHAIN_CLOCKS     = clk clk clk clk axil_clk
export SCAN_STRIP_WIDTH      = 30

# ===============================================================
# Clock tree and repair
# ===============================================================
# The kit's fanout limit of 8 binds the clock tree's leaves too
export CTS_CLUSTER_SIZE       = 8

# Sign-off's slow corner reads paths later than the flow's own
# extraction, by 0.22 ns in the lane, so every repair keeps a quarter
# nanosecond in hand
export SETUP_SLACK_MARGIN     = 0.25

export HOLD_SLACK_MARGIN      = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/clock_match.tcl
export LEVEL_SDC              = $(SDC_FILE)

# ===============================================================
# Route and finish
# ===============================================================
# The top's own antenna repair judges the nets into the lanes from the
# gate and diffusion areas in the lane's abstract. LANE_DIODES = 1 adds a
# diode beside every lane pin as well, for an abstract without them.
LANE_DIODES ?= 0
export POST_GLOBAL_ROUTE_TCL = $(if $(filter 1,$(LANE_DIODES)),$(LEVEL_DIR)/lane_antennas.tcl)
export POST_DETAIL_ROUTE_TCL = $(PNR_POST_ROUTE_HOOK)

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
