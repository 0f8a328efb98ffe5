# ---------------------------------------------------------------
# config.mk : lane layout settings by stage
# ---------------------------------------------------------------
include $(FLOW_BUILD)/outline.mk

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = fitter_lane
export DESIGN_NICKNAME = fitter_lane

LEVEL_DIR  := $(PROJECT_ROOT)/flow/fitter_lane
COMMON_DIR := $(PROJECT_ROOT)/flow/common
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# ===============================================================
# Inputs
# ===============================================================
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/fitter_lane/synth/fitter_lane.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/fitter_lane_flow.sdc

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# ===============================================================
# Floorplan
# ===============================================================
export DIE_AREA            = $(LANE_DIE_AREA)
export CORE_AREA           = $(LANE_CORE_AREA)
export MAKE_TRACKS         = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON_DIR)/routing.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 6 6
export TAPCELL_TCL         = $(COMMON_DIR)/rows.tcl
export MACRO_KEEPOUT_X     = 6.0
export MACRO_KEEPOUT_Y     = 6.0
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ===============================================================
# Placement
# ===============================================================
export PLACE_DENSITY         = 0.65
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# Spare cell groups, seeded after global placement and fixed once
# legalized. The ratio keeps margin over the specification's 2%, since
# the tree and the repairs still add cell area.
export SPARE_PITCH           = 150
export SPARE_MIN_FRACTION    = 0.05
export SPARE_AREA_RATIO      = 0.025
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/spare_fix.tcl

# Scan chains by placement, one clock a chain
export SCAN_CHAIN_CLOCKS     = clk clk clk clk
export SCAN_STRIP_WIDTH      = 30

# ===============================================================
# Clock tree and repair
# ===============================================================
# The kit's fanout limit of 8 binds the clock tree's leaves too
export CTS_CLUSTER_SIZE       = 8

# Sign-off's slow corner, with its largest wire resistance, read a
# multiplier path 0.22 ns later than the flow's own extraction, so every
# repair keeps a quarter nanosecond in hand
export SETUP_SLACK_MARGIN     = 0.25

# Hold into the SRAM data pins needs margin at both corners
export HOLD_SLACK_MARGIN      = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export LEVEL_SDC              = $(SDC_FILE)

# ===============================================================
# Route and finish
# ===============================================================
export POST_DETAIL_ROUTE_TCL = $(PNR_POST_ROUTE_HOOK)

# Decap cells break rule M1.b of the kit, so fill is plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
