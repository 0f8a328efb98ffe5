# ---------------------------------------------------------------
# timing_eco.mk : setup ECO on the derivative's routed top
# ---------------------------------------------------------------
# The flow's routed repair times the top on the platform's nominal
# extraction. Where sign-off's extraction reads a path slower, this
# stage resizes cells on the routed database, timed on sign-off's own
# parasitics of the routed top (flow/eco/timing_eco.tcl), and the stock
# flow's final report and GDS then run on the result as the variant
# $(TOP_FINAL_VARIANT). Only a top whose final variant is not base has
# the stage.
TIMING_ECO_THREADS := 4
TIMING_ECO_SETUP  ?= 0.05
TIMING_ECO_HOLD   ?= 0.03
TIMING_ECO_MOVES  ?= 40
TIMING_ECO_SCRIPTS :=  flow/eco/timing_eco.tcl flow/eco/upsize.tcl flow/common/routing.tcl constraints/fitter.sdc

ifneq ($(TOP_FINAL_VARIANT),base)
# Sign-off's extraction of the routed top before the ECO. The top's
# sign-off configuration names its layout by the variable top_variant,
# which this extraction sets to base.
TIMING_ECO_PARASITICS := $(SIGNOFF_BUILD)/$(TOP_NAME).routed.parasitics
TIMING_ECO_SPEF        = $(TIMING_ECO_PARASITICS)/parasitics/$(CELL_CORNER_$(1)).spef
TIMING_ECO_LOGS       := $(FLOW_BUILD)/$(TOP_NAME)/logs/ihp-sg13g2/$(TOP_NAME)/$(TOP_FINAL_VARIANT)
TIMING_ECO_REPORTS    := $(FLOW_BUILD)/$(TOP_NAME)/reports/ihp-sg13g2/$(TOP_NAME)/$(TOP_FINAL_VARIANT)

$(TIMING_ECO_PARASITICS).sums: $(call sums,signoff/$(TOP_NAME).toml $(TOP_RESULTS)/6_final.def $(LANE_VIEWS))
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --only parasitics -D top_variant=base -j $(PARASITICS_THREADS) \
	    --out $(TIMING_ECO_PARASITICS)
	@test -s $(call TIMING_ECO_SPEF,slow) || (echo "timing_eco: no slow SPEF $(call TIMING_ECO_SPEF,slow)"; false)
	@test -s $(call TIMING_ECO_SPEF,fast) || (echo "timing_eco: no fast SPEF $(call TIMING_ECO_SPEF,fast)"; false)
	cat $^ > $@

$(TOP_FINAL)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TIMING_ECO_PARASITICS).sums $(call sums,$(TIMING_ECO_SCRIPTS) $(TOP_LANE_LIBS))
	mkdir -p $(@D) $(TIMING_ECO_LOGS) $(TIMING_ECO_REPORTS)
	ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_RESULT_ODB=$@ ECO_REPORTS=$(TIMING_ECO_REPORTS) ECO_THREADS=$(TIMING_ECO_THREADS) \
	    ECO_LIBS_slow="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_slow).lib $(filter %_slow.lib,$(TOP_LANE_LIBS))" \
	    ECO_LIBS_fast="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_fast).lib $(filter %_fast.lib,$(TOP_LANE_LIBS))" \
	    ECO_SPEF_slow=$(call TIMING_ECO_SPEF,slow) ECO_SPEF_fast=$(call TIMING_ECO_SPEF,fast) ECO_SDC=constraints/fitter.sdc \
	    ECO_SETUP_TARGET=$(TIMING_ECO_SETUP) ECO_HOLD_FLOOR=$(TIMING_ECO_HOLD) ECO_MAX_MOVES=$(TIMING_ECO_MOVES) \
	    ECO_ROUTING_TCL=flow/common/routing.tcl PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(PNR_RUN) flow/eco/timing_eco.tcl > $(TIMING_ECO_LOGS)/timing_eco.log 2>&1 \
	    || (tail -20 $(TIMING_ECO_LOGS)/timing_eco.log; rm -f $@; false)
	grep "^timing_eco:\|^upsize:" $(TIMING_ECO_LOGS)/timing_eco.log
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/6_1_fill.sdc

# Final report, netlist, DEF, parasitics and GDS by the stock flow
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_1_fill.odb
	$(call ORFS_MAKE,$(TOP_NAME)) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-6_report do-gds \
	    > $(TIMING_ECO_LOGS)/finish.log 2>&1 || (tail -20 $(TIMING_ECO_LOGS)/finish.log; false)

$(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.def $(TOP_FINAL)/6_final.v: $(TOP_FINAL)/6_final.gds
endif

.PHONY: top-eco
top-eco: $(if $(filter-out base,$(TOP_FINAL_VARIANT)),$(TOP_FINAL)/6_final.gds)
