# ---------------------------------------------------------------
# flow.mk : synthesis and layout of the lane and the top
# ---------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
FLOW_THREADS ?= 3
LANES        ?= 4
PYTHON       ?= python3

# ===============================================================
# Kit
# ===============================================================
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS        := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW    := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Flops and clock gates come only from the RTL, and scan flops only from
# the scan step after the floorplan
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
                  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*

# ===============================================================
# Sources
# ===============================================================
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TOP_RTL  ?= $(call design_files,$(PROJECT_ROOT)/design.json)
LANE_RTL ?= $(call design_files,$(PROJECT_ROOT)/designs/fitter_lane.json)

# ===============================================================
# Synthesis
# ===============================================================
LANE_SYNTH := $(FLOW_BUILD)/fitter_lane/synth/fitter_lane.v
TOP_SYNTH  := $(FLOW_BUILD)/fitter/synth/fitter.v

synth_env = SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
            SYNTH_PARAMETERS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(FLOW_THREADS) \
            TECH_LEF=$(TECH_LEF) SYNTH_STDCELL_LIB=$(STDCELL_SLOW) SYNTH_MACRO_LIBS="$(SRAM_SLOW)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

$(LANE_SYNTH): $(LANE_RTL) constraints/fitter_lane_flow.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call synth_env,fitter_lane,$@,constraints/fitter_lane_flow.sdc,$(LANE_RTL),,) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

$(TOP_SYNTH): $(TOP_RTL) constraints/fitter_flow.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call synth_env,fitter,$@,constraints/fitter_flow.sdc,$(TOP_RTL),LANES=$(LANES),fitter_lane) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

.PHONY: synth-lane synth-top units
synth-lane: $(LANE_SYNTH)
synth-top: $(TOP_SYNTH)

# Cells, flip-flops and area by unit and by level
units: $(LANE_SYNTH) $(TOP_SYNTH)
	$(PYTHON) flow/report_units.py --lanes $(LANES) --lib $(STDCELL_SLOW) $(SRAM_SLOW) \
	    --lane $(LANE_SYNTH) --top $(TOP_SYNTH) | tee $(FLOW_BUILD)/units.txt

# ===============================================================
# Outlines
# ===============================================================
# The lane is sized from its own area, and the die from the lanes outward
OUTLINE := $(FLOW_BUILD)/outline.mk

$(OUTLINE): $(LANE_SYNTH) $(TOP_SYNTH) flow/outline.py
	$(PYTHON) flow/outline.py --lanes $(LANES) --lib $(STDCELL_SLOW) $(SRAM_SLOW) \
	    --lane $(LANE_SYNTH) --top $(TOP_SYNTH) --output $@

# ===============================================================
# Layout
# ===============================================================
# The stock flow runs on the netlist above. Its own synthesis targets are
# marked old, or every make call would redo every stage.
ORFS_RESULTS = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(PROJECT_ROOT) \
               NUM_CORES=$(FLOW_THREADS) LANES=$(LANES) \
               -o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc

# Netlist and SDC handed to the stock flow. A new netlist, outline, SDC or
# setting starts the layout again from the floorplan.
define orfs_inputs
$(call ORFS_RESULTS,$(1))/1_2_yosys.v: $(2) $(OUTLINE) constraints/$(1)_flow.sdc $(wildcard flow/$(1)/*) $(wildcard flow/common/*)
	mkdir -p $$(@D)
	rm -f $$(@D)/[1-6]_*
	cp $(2) $$@
	cp constraints/$(1)_flow.sdc $$(@D)/1_2_yosys.sdc
endef
$(eval $(call orfs_inputs,fitter_lane,$(LANE_SYNTH)))
$(eval $(call orfs_inputs,fitter,$(TOP_SYNTH)))

# Stages of each level: make lane-place, top-route and so on, or
# lane-do-place to rerun one stage from the database saved before it
lane-%: $(call ORFS_RESULTS,fitter_lane)/1_2_yosys.v
	$(call ORFS_MAKE,fitter_lane) $*

top-%: $(call ORFS_RESULTS,fitter)/1_2_yosys.v $(LANE_VIEWS)
	$(call ORFS_MAKE,fitter) $*

# Placement ends with a round of timing repair on the placed cells
PLACED := 3_6_place_repair_timing

$(call ORFS_RESULTS,fitter_lane)/%.odb: $(call ORFS_RESULTS,fitter_lane)/1_2_yosys.v
	$(call ORFS_MAKE,fitter_lane) $*

$(call ORFS_RESULTS,fitter)/%.odb: $(call ORFS_RESULTS,fitter)/1_2_yosys.v $(LANE_VIEWS)
	$(call ORFS_MAKE,fitter) $*

.PHONY: placed
placed: $(call ORFS_RESULTS,fitter_lane)/$(PLACED).def $(call ORFS_RESULTS,fitter)/$(PLACED).def

# Lane views for the top, from the lane's latest layout, each corner in a
# session of its own
LANE_VIEW_DIR   := $(FLOW_BUILD)/fitter_lane/views
LANE_VIEWS      := $(LANE_VIEW_DIR)/fitter_lane.lef
LANE_VIEW_STAGE ?= $(PLACED)
KIT_CORNER_slow := slow_1p08V_125C
KIT_CORNER_fast := fast_1p32V_m40C
KIT_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ  := typ_1p20V_25C

view_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(KIT_CORNER_$(1)).lib \
            $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)

$(LANE_VIEWS): $(call ORFS_RESULTS,fitter_lane)/$(LANE_VIEW_STAGE).odb flow/common/write_views.tcl
	mkdir -p $(@D)
	$(foreach corner,fast typ slow,\
	    VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" VIEW_NAME=fitter_lane VIEW_DIR=$(@D) \
	    VIEW_ODB=$< VIEW_SDC=constraints/fitter_lane_flow.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PNR_RUN) flow/common/write_views.tcl > $(@D)/views_$(corner).log 2>&1 || (tail $(@D)/views_$(corner).log; false);)

.PHONY: lane-views
lane-views: $(LANE_VIEWS)

# Slack of a stage at the slow corner in functional mode, as
# make timing-fitter_lane STAGE=3_place
STAGE ?= 3_place

timing-%:
	VIEW_LIBS="$(call view_libs,slow) $(if $(filter fitter,$*),$(LANE_VIEW_DIR)/fitter_lane_slow.lib)" \
	    STAGE_ODB=$(call ORFS_RESULTS,$*)/$(STAGE).odb STAGE_SDC=constraints/$*.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PNR_RUN) flow/common/report_timing.tcl > $(call ORFS_RESULTS,$*)/$(STAGE).timing 2>&1 \
	    || (tail $(call ORFS_RESULTS,$*)/$(STAGE).timing; false)

# DEF of a stage's database, for sign-off and the checks
%.def: %.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $@.log 2>&1 || (tail $@.log; false)

# ===============================================================
# Checks
# ===============================================================
.PHONY: check-floorplan early
check-floorplan: placed
	$(PYTHON) scripts/check_floorplan.py --level fitter_lane --flow $(FLOW_BUILD) \
	    --def $(call ORFS_RESULTS,fitter_lane)/$(PLACED).def
	$(PYTHON) scripts/check_floorplan.py --level fitter --flow $(FLOW_BUILD) \
	    --def $(call ORFS_RESULTS,fitter)/$(PLACED).def

# Early sign-off on each level's placed layout
early: placed
	signoff run signoff/fitter_lane.toml --early $(call ORFS_RESULTS,fitter_lane)/$(PLACED).def
	signoff run signoff/fitter.toml --early $(call ORFS_RESULTS,fitter)/$(PLACED).def
