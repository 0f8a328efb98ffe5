# ---------------------------------------------------------------
# flow.mk : synthesis and layout of the lane and the top
# ---------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_THREADS ?= 4
PYTHON       ?= python3

# ===============================================================
# Parts
# ===============================================================
# The two-lane fitter and its three-lane derivative fitter3 share the
# flow. PART names the top, and the lane is the top's name with _lane.
# The derivative's sources are a generated copy (make fitter3-src), and
# its results stay under a build folder of its own.
PART ?= fitter

PART_LANES_fitter    := 2
PART_LANES_fitter3   := 3
PART_SOURCES_fitter  := $(PROJECT_ROOT)
PART_SOURCES_fitter3 := $(PROJECT_ROOT)/build/fitter3/src
PART_BUILD_fitter    := $(PROJECT_ROOT)/build
PART_BUILD_fitter3   := $(PROJECT_ROOT)/build/fitter3

ifeq ($(PART_LANES_$(PART)),)
$(error PART $(PART) is neither fitter nor fitter3)
endif

TOP_NAME     := $(PART)
LANE_NAME    := $(PART)_lane
LANES        := $(PART_LANES_$(PART))
PART_SOURCES := $(PART_SOURCES_$(PART))
PART_BUILD   := $(PART_BUILD_$(PART))
FLOW_BUILD   ?= $(PART_BUILD)/flow

# Both parts take the same constraints. The derivative's levels add
# margins of their own to the layout's copies. The lane is synthesized
# from the shared constraints alone, so that its netlist and outline
# stay the two-lane part's.
LANE_FLOW_SDC := constraints/fitter_lane_flow.sdc
LANE_LAYOUT_SDC_fitter  := $(LANE_FLOW_SDC)
LANE_LAYOUT_SDC_fitter3 := $(FLOW_BUILD)/fitter3_lane_flow.sdc
LANE_LAYOUT_SDC := $(LANE_LAYOUT_SDC_$(PART))
TOP_FLOW_SDC_fitter  := constraints/fitter_flow.sdc
TOP_FLOW_SDC_fitter3 := $(FLOW_BUILD)/fitter3_flow.sdc
TOP_FLOW_SDC  := $(TOP_FLOW_SDC_$(PART))

$(LANE_LAYOUT_SDC_fitter3): constraints/fitter_lane_flow.sdc constraints/fitter3_lane_flow_margins.sdc
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_FLOW_SDC_fitter3): constraints/fitter_flow.sdc constraints/fitter3_flow_margins.sdc
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The derivative's routed timing repair reads its port margins on top
# (constraints/fitter3_routed_margins.sdc); the two-lane top has none
TOP_ROUTED_SDC_fitter3 := $(FLOW_BUILD)/fitter3_routed.sdc
TOP_ROUTED_SDC := $(TOP_ROUTED_SDC_$(PART))

$(TOP_ROUTED_SDC_fitter3): constraints/fitter_flow.sdc constraints/fitter3_flow_margins.sdc constraints/fitter3_routed_margins.sdc
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
flow_sdc       = $(if $(filter $(LANE_NAME),$(1)),$(LANE_LAYOUT_SDC),$(TOP_FLOW_SDC))
signoff_sdc    = $(if $(filter $(LANE_NAME),$(1)),constraints/fitter_lane.sdc,constraints/fitter.sdc)

# The two-lane top optimizes against the lane's views at the flow's
# nominal RC, as released. The derivative's top reads the lane's timing
# views from its own sign-off parasitics of each corner from the first
# placement, so its flow needs the lane's sign-off extraction first.
TOP_LANE_LIBS_fitter3 = $(foreach corner,slow typ fast,$(PART_BUILD)/views/base/lane/$(LANE_NAME)_$(corner).lib)
TOP_LANE_LIBS        := $(TOP_LANE_LIBS_$(PART))

# A derivative's level reads its own settings and the two-lane level's
# scripts
level_dirs = flow/$(1) $(if $(filter fitter3,$(PART)),flow/$(subst fitter3,fitter,$(1)))

# ===============================================================
# Content checksums
# ===============================================================
# A rule on $(call sums,FILES) is redone when the content of one of the
# files changes, whatever their dates. Each checksum file is rewritten
# only when its checksum changes, and a missing input fails here by name.
# Make calls of both parts can take the same checksum at once, so each
# writes a file of its own and renames it over the old one.
SUMS := $(PROJECT_ROOT)/build/sums
sums  = $(foreach file,$(1),$(SUMS)$(abspath $(file)).sum)

$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -f /$* || (echo "checksum: input /$* is missing"; false)
	@sha256sum < /$* | cut -c1-64 > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

.PHONY: FORCE
FORCE:

# ===============================================================
# Kit
# ===============================================================
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS        := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW    := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Corner names of the standard cells and of the SRAMs
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_fast := fast_1p32V_m40C
CELL_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ  := typ_1p20V_25C

# Layout and its timing use the platform's cell views, as sign-off does
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
              $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)

# Flops and clock gates come only from the RTL, and scan flops only from
# the scan step after the floorplan
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
                  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*

# ===============================================================
# Sources
# ===============================================================
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TOP_RTL  ?= $(call design_files,$(PART_SOURCES)/design.json)
LANE_RTL ?= $(call design_files,$(PART_SOURCES)/designs/$(LANE_NAME).json)

# ===============================================================
# Synthesis
# ===============================================================
LANE_SYNTH := $(FLOW_BUILD)/$(LANE_NAME)/synth/$(LANE_NAME).v
TOP_SYNTH  := $(FLOW_BUILD)/$(TOP_NAME)/synth/$(TOP_NAME).v

synth_env = SYNTH_TOP=$(1) SYNTH_NETLIST=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
            SYNTH_PARAMETERS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(FLOW_THREADS) \
            TECH_LEF=$(TECH_LEF) SYNTH_STDCELL_LIB=$(STDCELL_SLOW) SYNTH_MACRO_LIBS="$(SRAM_SLOW)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

$(LANE_SYNTH): $(LANE_RTL) $(LANE_FLOW_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(call synth_env,$(LANE_NAME),$@,$(LANE_FLOW_SDC),$(LANE_RTL),,) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

$(TOP_SYNTH): $(TOP_RTL) $(TOP_FLOW_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(call synth_env,$(TOP_NAME),$@,$(TOP_FLOW_SDC),$(TOP_RTL),LANES=$(LANES),$(LANE_NAME)) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

.PHONY: synth-lane synth-top units
synth-lane: $(LANE_SYNTH)
synth-top: $(TOP_SYNTH)

# Cells, flip-flops and area by unit and by level
units: $(LANE_SYNTH) $(TOP_SYNTH)
	$(PYTHON) flow/report_units.py --lanes $(LANES) --top-name $(TOP_NAME) --lane-name $(LANE_NAME) --lib $(STDCELL_SLOW) $(SRAM_SLOW) \
	    --lane $(LANE_SYNTH) --top $(TOP_SYNTH) | tee $(FLOW_BUILD)/units.txt

# ===============================================================
# Outlines
# ===============================================================
# The lane is sized from its own area, and the die from the lanes
# outward. The file is replaced only when an outline moves, so that a
# new top netlist of the same size starts no layout again.
OUTLINE := $(FLOW_BUILD)/outline.mk

$(OUTLINE): $(LANE_SYNTH) $(TOP_SYNTH) flow/outline.py flow/netlist.py
	$(PYTHON) flow/outline.py --lanes $(LANES) --top-name $(TOP_NAME) --lane-name $(LANE_NAME) --lib $(STDCELL_SLOW) $(SRAM_SLOW) \
	    --lane $(LANE_SYNTH) --top $(TOP_SYNTH) --output $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ===============================================================
# Layout
# ===============================================================
# The stock flow runs on the netlist above. Its own synthesis targets are
# marked old, or every make call would redo every stage. LANE_DIODES, where
# given, is handed to the top's settings, but a change of it alone starts
# no layout again.
ORFS_RESULTS = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(PROJECT_ROOT) \
               NUM_CORES=$(FLOW_THREADS) LANES=$(LANES) $(if $(LANE_DIODES),LANE_DIODES=$(LANE_DIODES)) \
               $(if $(TOP_LANE_LIBS),TOP_LANE_LIBS="$(TOP_LANE_LIBS)") \
               -o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc

LANE_RESULTS  := $(call ORFS_RESULTS,$(LANE_NAME))
TOP_RESULTS   := $(call ORFS_RESULTS,$(TOP_NAME))

# The derivative's levels end with a setup ECO on their routed
# databases, timed on sign-off's parasitics (flow/timing_eco.mk), as the
# variant eco; the steps after the layout read that variant. The two-lane
# part's routed databases are its final ones.
LANE_FINAL_VARIANT_fitter  := base
LANE_FINAL_VARIANT_fitter3 := eco
LANE_FINAL_VARIANT := $(LANE_FINAL_VARIANT_$(PART))
LANE_FINAL         := $(FLOW_BUILD)/$(LANE_NAME)/results/ihp-sg13g2/$(LANE_NAME)/$(LANE_FINAL_VARIANT)
TOP_FINAL_VARIANT_fitter  := base
TOP_FINAL_VARIANT_fitter3 := eco
TOP_FINAL_VARIANT := $(TOP_FINAL_VARIANT_$(PART))
TOP_FINAL         := $(FLOW_BUILD)/$(TOP_NAME)/results/ihp-sg13g2/$(TOP_NAME)/$(TOP_FINAL_VARIANT)
LANE_VIEW_DIR := $(FLOW_BUILD)/$(LANE_NAME)/views
LANE_VIEWS    := $(LANE_VIEW_DIR)/$(LANE_NAME).lef

# Scripts that only read a layout start nothing again
REPORT_SCRIPTS := flow/common/report_timing.tcl flow/common/watch_paths.tcl flow/common/source_check.tcl \
                  flow/common/stage_constraints.tcl \
                  flow/common/write_def.tcl flow/common/write_views.tcl \
                  flow/common/write_abstract.tcl flow/common/pin_antennas.tcl flow/common/picture.tcl
layout_inputs   = $(OUTLINE) $(call flow_sdc,$(1)) $(foreach dir,$(call level_dirs,$(1)),$(wildcard $(dir)/*)) \
                  $(filter-out $(REPORT_SCRIPTS),$(wildcard flow/common/*.tcl))

# Netlist and SDC handed to the stock flow. A new netlist, outline, SDC or
# setting starts the layout again from the floorplan.
define orfs_inputs
$(call ORFS_RESULTS,$(1))/1_2_yosys.v: $(2) $(call layout_inputs,$(1))
	mkdir -p $$(@D)
	rm -f $$(@D)/[1-6]_*
	cp $$< $$@
	cp $(call flow_sdc,$(1)) $$(@D)/1_2_yosys.sdc
endef
$(eval $(call orfs_inputs,$(LANE_NAME),$(LANE_SYNTH)))
$(eval $(call orfs_inputs,$(TOP_NAME),$(TOP_SYNTH) $(LANE_VIEWS) $(TOP_LANE_LIBS) $(TOP_ROUTED_SDC)))

# Stages of each level by the stock flow's names: make lane-place,
# top-cts, lane-finish and so on. A stage's database is kept, and
# lane-do-cts or the like runs one stage again from the one before.
lane-%: $(LANE_RESULTS)/1_2_yosys.v
	$(call ORFS_MAKE,$(LANE_NAME)) $*

top-%: $(TOP_RESULTS)/1_2_yosys.v $(LANE_VIEWS) $(TOP_LANE_LIBS)
	$(call ORFS_MAKE,$(TOP_NAME)) $*

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/1_2_yosys.v
	$(call ORFS_MAKE,$(LANE_NAME)) finish

$(LANE_RESULTS)/%.odb: $(LANE_RESULTS)/1_2_yosys.v
	$(call ORFS_MAKE,$(LANE_NAME)) $@

$(TOP_RESULTS)/%.odb: $(TOP_RESULTS)/1_2_yosys.v $(LANE_VIEWS) $(TOP_LANE_LIBS)
	$(call ORFS_MAKE,$(TOP_NAME)) $@

# ===============================================================
# Lane views for the top's flow
# ===============================================================
# Abstract and timing views of the lane for the top's layout, from its
# routed database, each corner in a session of its own. The abstract then
# gets the gate and diffusion areas behind each pin, for the top's
# antenna check. The timing views carry the flow's nominal RC at every
# corner, which is the top flow's estimate while it optimizes. Sign-off
# reads views from each corner's own parasitics instead (views.mk).
LANE_VIEW_STAGE ?= 6_final

# Database, view folder
define lane_flow_views
	mkdir -p $(2)
	$(foreach corner,fast typ slow,\
	    VIEW_CORNER=$(corner) VIEW_LIBS="$(call corner_libs,$(corner))" VIEW_NAME=$(LANE_NAME) VIEW_DIR=$(2) \
	    VIEW_ODB=$(1) VIEW_SDC=$(LANE_FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) flow/common/write_views.tcl > $(2)/views_$(corner).log 2>&1 || (tail $(2)/views_$(corner).log; false);)
	ANTENNA_LEVEL=$(LANE_NAME) ANTENNA_ODB=$(1) ANTENNA_LEF=$(2)/$(LANE_NAME).lef \
	    $(PNR_RUN) flow/common/pin_antennas.tcl > $(2)/pin_antennas.log 2>&1 \
	    || (tail $(2)/pin_antennas.log; rm -f $(2)/$(LANE_NAME).lef; false)
endef

LANE_VIEW_SCRIPTS := flow/common/write_views.tcl flow/common/write_abstract.tcl flow/common/pin_antennas.tcl

$(LANE_VIEWS): $(LANE_FINAL)/$(LANE_VIEW_STAGE).odb $(call sums,$(LANE_FLOW_SDC) $(LANE_VIEW_SCRIPTS))
	$(call lane_flow_views,$(LANE_FINAL)/$(LANE_VIEW_STAGE).odb,$(@D))

.PHONY: lane-views
lane-views: $(LANE_VIEWS)

# ===============================================================
# Reports
# ===============================================================
# Setup and hold of a stage at both corners in functional mode, as
# make timing-fitter_lane STAGE=4_cts
STAGE ?= 3_place
lane_lib = $(if $(filter $(TOP_NAME),$(1)),$(or $(filter %_$(2).lib,$(TOP_LANE_LIBS)),$(LANE_VIEW_DIR)/$(LANE_NAME)_$(2)_nominal_rc.lib))

timing-%:
	SLOW_LIBS="$(call corner_libs,slow) $(call lane_lib,$*,slow)" \
	FAST_LIBS="$(call corner_libs,fast) $(call lane_lib,$*,fast)" \
	    STAGE_ODB=$(call ORFS_RESULTS,$*)/$(STAGE).odb STAGE_SDC=$(call signoff_sdc,$*) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) flow/common/report_timing.tcl > $(call ORFS_RESULTS,$*)/$(STAGE).timing 2>&1 \
	    || (tail $(call ORFS_RESULTS,$*)/$(STAGE).timing; false)
	grep -E '^(slow|fast) |^tns|^Design area' $(call ORFS_RESULTS,$*)/$(STAGE).timing

# The paths named for the first placement: at the lane the response
# write path, the BIST read-back and the histogram write pipeline, at the
# top rst_n into each lane, as make watch-fitter3_lane STAGE=3_place
watch_level = $(if $(filter $(LANE_NAME),$(1)),lane,top)

watch-%:
	WATCH_LIBS="$(call corner_libs,slow) $(call lane_lib,$*,slow)" WATCH_LEVEL=$(call watch_level,$*) \
	    LANE_MASTER=$(LANE_NAME) STAGE_ODB=$(call ORFS_RESULTS,$*)/$(STAGE).odb STAGE_SDC=$(call signoff_sdc,$*) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/common/watch_paths.tcl \
	    > $(call ORFS_RESULTS,$*)/$(STAGE).watch 2>&1 || (tail $(call ORFS_RESULTS,$*)/$(STAGE).watch; false)
	grep '^watch_paths:' $(call ORFS_RESULTS,$*)/$(STAGE).watch

# DEF of a stage's database, for sign-off, the checks and the pictures
%.def: %.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $@.log 2>&1 || (tail $@.log; false)

# Layout pictures from the open GUI: the lane as routed, the top as far
# as its flow goes
PICTURES      := $(FLOW_BUILD)/pictures
PICTURE_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
TOP_PICTURE   ?= 6_final
picture_run    = mkdir -p $(PICTURES) && PICTURE_DEF=$(1) PICTURE_PNG=$(PICTURES)/$(2).png \
                 PICTURE_LEFS="$(PICTURE_LEFS) $(3)" QT_QPA_PLATFORM=offscreen \
                 timeout 600 openroad -gui -no_init flow/common/picture.tcl > $(PICTURES)/$(2).log 2>&1 \
                 || (tail $(PICTURES)/$(2).log; false)

$(PICTURES)/$(LANE_NAME).png: $(LANE_FINAL)/6_final.def flow/common/picture.tcl
	$(call picture_run,$(LANE_FINAL)/6_final.def,$(LANE_NAME),)

$(PICTURES)/$(TOP_NAME).png: $(TOP_FINAL)/$(TOP_PICTURE).def flow/common/picture.tcl
	$(call picture_run,$(TOP_FINAL)/$(TOP_PICTURE).def,$(TOP_NAME),$(LANE_VIEWS))

.PHONY: pictures
pictures: $(PICTURES)/$(LANE_NAME).png $(PICTURES)/$(TOP_NAME).png

# ===============================================================
# Checks
# ===============================================================
# Each level's placed layout, from the stock flow's own chain
PLACED := 3_place

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top early early-lane early-top
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_RESULTS)/$(PLACED).def
	$(PYTHON) scripts/check_floorplan.py --level $(LANE_NAME) --flow $(FLOW_BUILD) --def $<

check-floorplan-top: $(TOP_RESULTS)/$(PLACED).def
	$(PYTHON) scripts/check_floorplan.py --level $(TOP_NAME) --flow $(FLOW_BUILD) --def $<

# Router violations and the flow's final slack of each routed level
.PHONY: check-route
check-route: $(LANE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_route.py --level $(LANE_NAME) --logs $(FLOW_BUILD)/$(LANE_NAME)/logs/ihp-sg13g2/$(LANE_NAME)/base
	$(PYTHON) scripts/check_route.py --level $(TOP_NAME) --logs $(FLOW_BUILD)/$(TOP_NAME)/logs/ihp-sg13g2/$(TOP_NAME)/base

# The top's lane scripts with a lane master name that matches no
# instance: the stock flow's floorplan must stop in the macro placement,
# and each other script, the level's own where it has one, sourced on the
# database that the flow hands to its step, must stop with its message
LANE_MASTER_CHECK := $(FLOW_BUILD)/lane_master_check
LANE_MASTER_WRONG := no_such_lane
lane_master_stages := pins.tcl:2_1_floorplan macros.tcl:2_1_floorplan regions.tcl:2_1_floorplan \
                      pdn.tcl:2_3_floorplan_tapcell lane_straps.tcl:2_4_floorplan_pdn reset_trunk.tcl:3_2_place_iop \
                      ready_mask.tcl:3_2_place_iop lane_antennas.tcl:5_1_grt
LANE_MASTER_MESSAGE := no instance of the lane master $(LANE_MASTER_WRONG)\|no rst_n pin on an instance of the lane master $(LANE_MASTER_WRONG)

.PHONY: check-lane-master
check-lane-master: $(TOP_RESULTS)/5_1_grt.odb
	rm -rf $(LANE_MASTER_CHECK)
	mkdir -p $(LANE_MASTER_CHECK)/results/ihp-sg13g2/$(TOP_NAME)/base
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(LANE_MASTER_CHECK)/results/ihp-sg13g2/$(TOP_NAME)/base/
	! $(subst WORK_HOME=$(FLOW_BUILD)/$(TOP_NAME),WORK_HOME=$(LANE_MASTER_CHECK),$(call ORFS_MAKE,$(TOP_NAME))) \
	    -o $(LANE_MASTER_CHECK)/results/ihp-sg13g2/$(TOP_NAME)/base/1_2_yosys.v \
	    -o $(LANE_MASTER_CHECK)/results/ihp-sg13g2/$(TOP_NAME)/base/1_2_yosys.sdc \
	    LANE_MASTER=$(LANE_MASTER_WRONG) floorplan > $(LANE_MASTER_CHECK)/floorplan.log 2>&1
	grep -m 1 "$(LANE_MASTER_MESSAGE)" $(LANE_MASTER_CHECK)/floorplan.log
	$(foreach entry,$(lane_master_stages),\
	    ! env $$(sed -n 's/^export \(TOP_[A-Z_]*COLUMN\|TOP_[A-Z_]*CHANNEL\) *= *\([0-9.]*\)$$/\1=\2/p' $(OUTLINE)) \
	        LANE_MASTER=$(LANE_MASTER_WRONG) CHECK_ODB=$(TOP_RESULTS)/$(lastword $(subst :, ,$(entry))).odb \
	        CHECK_SCRIPT=$(abspath $(firstword $(wildcard $(addsuffix /$(firstword $(subst :, ,$(entry))),$(call level_dirs,$(TOP_NAME)) flow/common)))) \
	        $(PNR_RUN) flow/common/source_check.tcl > $(LANE_MASTER_CHECK)/$(firstword $(subst :, ,$(entry))).log 2>&1 && \
	    grep "^source_check:" $(LANE_MASTER_CHECK)/$(firstword $(subst :, ,$(entry))).log | grep "$(LANE_MASTER_MESSAGE)" &&) true

# Early sign-off on each level's placed layout
early: early-lane early-top

early-lane: $(LANE_RESULTS)/$(PLACED).def
	signoff run signoff/$(LANE_NAME).toml --early $< --out build/signoff/$(LANE_NAME).early -j $(FLOW_THREADS)

# The top's early run reads the lane's timing views, so that paths into
# and out of the lanes are judged too
early-top: $(TOP_RESULTS)/$(PLACED).def
	$(MAKE) lane-timing-views REVISION=base PART=$(PART)
	signoff run signoff/$(TOP_NAME).toml --early $< --out build/signoff/$(TOP_NAME).early -j $(FLOW_THREADS)

# ===============================================================
# Whole levels
# ===============================================================
# Each level to its GDS, the lane with its views for the top
TOP_LAST_STAGE ?= finish

.PHONY: flow-lane flow-top
flow-lane: $(LANE_VIEWS)
	$(call ORFS_MAKE,$(LANE_NAME)) finish
	$(if $(filter-out base,$(LANE_FINAL_VARIANT)),$(MAKE) lane-eco PART=$(PART))

flow-top: $(TOP_RESULTS)/1_2_yosys.v $(LANE_VIEWS) $(TOP_LANE_LIBS)
	$(call ORFS_MAKE,$(TOP_NAME)) $(TOP_LAST_STAGE)
	$(if $(filter-out base,$(TOP_FINAL_VARIANT)),$(if $(filter finish,$(TOP_LAST_STAGE)),$(MAKE) top-eco PART=$(PART)))
