# ---------------------------------------------------------------
# timing_eco.mk : setup ECO on the derivative's routed levels
# ---------------------------------------------------------------
# The flow's routed repair times a level on the platform's nominal
# extraction. Where sign-off's extraction reads a path slower, this
# stage resizes cells on the routed database, timed on sign-off's own
# parasitics of the routed level (flow/eco/timing_eco.tcl), and the stock
# flow's final report and GDS then run on the result as the level's
# final variant ($(LANE_FINAL_VARIANT), $(TOP_FINAL_VARIANT)). Only a
# level whose final variant is not base has the stage.
TIMING_ECO_THREADS := 4
TIMING_ECO_SETUP  ?= 0.05
TIMING_ECO_HOLD   ?= 0.03
TIMING_ECO_MOVES  ?= 120
TIMING_ECO_SCRIPTS :=  flow/eco/timing_eco.tcl flow/eco/upsize.tcl flow/common/routing.tcl

# ===============================================================
# Stage of one level
# ===============================================================
# Arguments: level, its base results, its final results, the variable
# by which its sign-off configuration names the layout, the SDC, the
# Liberty of the slow and of the fast corner, further inputs of the
# extraction and further inputs of the ECO by content, the SDC's sources
# among them. Sign-off's extraction of the routed database before the
# ECO sets that variable to base.
define timing_eco_rules
$(1)_ECO_PARASITICS := $$(SIGNOFF_BUILD)/$(1).routed.parasitics
$(1)_ECO_LOGS       := $$(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$$(notdir $(3))
$(1)_ECO_REPORTS    := $$(FLOW_BUILD)/$(1)/reports/ihp-sg13g2/$(1)/$$(notdir $(3))
$(1)_ECO_SPEF        = $$($(1)_ECO_PARASITICS)/parasitics/$$(CELL_CORNER_$$(1)).spef

$$($(1)_ECO_PARASITICS).sums: $$(call sums,signoff/$(1).toml $(2)/6_final.def $(8))
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics -D $(4)=base -j $$(PARASITICS_THREADS) \
	    --out $$($(1)_ECO_PARASITICS)
	@test -s $$(call $(1)_ECO_SPEF,slow) || (echo "timing_eco: no slow SPEF $$(call $(1)_ECO_SPEF,slow)"; false)
	@test -s $$(call $(1)_ECO_SPEF,fast) || (echo "timing_eco: no fast SPEF $$(call $(1)_ECO_SPEF,fast)"; false)
	cat $$^ > $$@

$(3)/6_1_fill.odb: $(2)/6_final.odb $(5) $$($(1)_ECO_PARASITICS).sums $$(call sums,$$(TIMING_ECO_SCRIPTS) $(9))
	mkdir -p $$(@D) $$($(1)_ECO_LOGS) $$($(1)_ECO_REPORTS)
	ECO_BASE_ODB=$(2)/6_final.odb ECO_RESULT_ODB=$$@ ECO_REPORTS=$$($(1)_ECO_REPORTS) ECO_THREADS=$$(TIMING_ECO_THREADS) \
	    ECO_LIBS_slow="$(6)" ECO_LIBS_fast="$(7)" \
	    ECO_SPEF_slow=$$(call $(1)_ECO_SPEF,slow) ECO_SPEF_fast=$$(call $(1)_ECO_SPEF,fast) ECO_SDC=$(5) \
	    ECO_SETUP_TARGET=$$(TIMING_ECO_SETUP) ECO_HOLD_FLOOR=$$(TIMING_ECO_HOLD) ECO_MAX_MOVES=$$(TIMING_ECO_MOVES) \
	    ECO_ROUTING_TCL=flow/common/routing.tcl PROJECT_ROOT=$$(PROJECT_ROOT) PLATFORM_DIR=$$(PLATFORM_DIR) \
	    DONT_USE_CELLS="$$(SYNTH_DONT_USE)" \
	    $$(PNR_RUN) flow/eco/timing_eco.tcl > $$($(1)_ECO_LOGS)/timing_eco.log 2>&1 \
	    || (tail -20 $$($(1)_ECO_LOGS)/timing_eco.log; rm -f $$@; false)
	grep "^timing_eco:\|^upsize:" $$($(1)_ECO_LOGS)/timing_eco.log
	cp $(2)/6_final.sdc $(3)/6_1_fill.sdc

# Final report, netlist, DEF, parasitics and GDS by the stock flow
$(3)/6_final.gds: $(3)/6_1_fill.odb
	$$(call ORFS_MAKE,$(1)) FLOW_VARIANT=$$(notdir $(3)) do-6_report do-gds \
	    > $$($(1)_ECO_LOGS)/finish.log 2>&1 || (tail -20 $$($(1)_ECO_LOGS)/finish.log; false)

$(3)/6_final.odb $(3)/6_final.def $(3)/6_final.v: $(3)/6_final.gds
endef

# ===============================================================
# Levels
# ===============================================================
# The lane is timed with the kit's cells and SRAMs, the top with its own
# and the lane's timing views, each against its sign-off constraints and
# margins of its own
ifneq ($(LANE_FINAL_VARIANT),base)
# The derivative's lane keeps the output margin that its scan outputs
# need at the top's ports (constraints/fitter3_lane_eco_margins.sdc)
LANE_ECO_SDC := $(FLOW_BUILD)/$(LANE_NAME)_eco.sdc

$(LANE_ECO_SDC): constraints/fitter_lane.sdc constraints/$(LANE_NAME)_eco_margins.sdc
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(eval $(call timing_eco_rules,$(LANE_NAME),$(LANE_RESULTS),$(LANE_FINAL),lane_variant,$(LANE_ECO_SDC),\
    $(call corner_libs,slow),$(call corner_libs,fast),,\
    constraints/fitter_lane.sdc constraints/$(LANE_NAME)_eco_margins.sdc))
endif

ifneq ($(TOP_FINAL_VARIANT),base)
# The derivative's top keeps the input margin that flat timing across
# both levels needs (constraints/fitter3_eco_margins.sdc)
TOP_ECO_SDC := $(FLOW_BUILD)/$(TOP_NAME)_eco.sdc

$(TOP_ECO_SDC): constraints/fitter.sdc constraints/$(TOP_NAME)_eco_margins.sdc
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(eval $(call timing_eco_rules,$(TOP_NAME),$(TOP_RESULTS),$(TOP_FINAL),top_variant,$(TOP_ECO_SDC),\
    $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_slow).lib $(filter %_slow.lib,$(TOP_LANE_LIBS)),\
    $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_fast).lib $(filter %_fast.lib,$(TOP_LANE_LIBS)),\
    $(LANE_VIEWS) $(TOP_LANE_LIBS),\
    constraints/fitter.sdc constraints/$(TOP_NAME)_eco_margins.sdc $(LANE_VIEWS) $(TOP_LANE_LIBS)))
endif

.PHONY: lane-eco top-eco
lane-eco: $(if $(filter-out base,$(LANE_FINAL_VARIANT)),$(LANE_FINAL)/6_final.gds)
top-eco: $(if $(filter-out base,$(TOP_FINAL_VARIANT)),$(TOP_FINAL)/6_final.gds)
