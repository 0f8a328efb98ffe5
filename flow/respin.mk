# ---------------------------------------------------------------
# respin.mk : metal-only respin of both levels from the routed base
# ---------------------------------------------------------------
RESPIN        := respin
LANE_RESPIN   := $(FLOW_BUILD)/fitter_lane/results/ihp-sg13g2/fitter_lane/$(RESPIN)
TOP_RESPIN    := $(FLOW_BUILD)/fitter/results/ihp-sg13g2/fitter/$(RESPIN)
RESPIN_VIEW_DIR := $(FLOW_BUILD)/fitter_lane/views_$(RESPIN)
RESPIN_VIEWS  := $(RESPIN_VIEW_DIR)/fitter_lane.lef
RESPIN_SCRIPTS := flow/respin/spares.tcl flow/common/routing.tcl

# One change script on a routed base database: base, script, result
eco_run = mkdir -p $(dir $(3)) $(FLOW_BUILD)/$(4)/reports/ihp-sg13g2/$(4)/$(RESPIN) \
              $(FLOW_BUILD)/$(4)/logs/ihp-sg13g2/$(4)/$(RESPIN) && \
          ECO_THREADS=$(FLOW_THREADS) ECO_BASE_ODB=$(1) ECO_DIR=flow/respin \
          ECO_ROUTING_TCL=flow/common/routing.tcl ECO_RESULT_ODB=$(3) \
          ECO_REPORTS=$(FLOW_BUILD)/$(4)/reports/ihp-sg13g2/$(4)/$(RESPIN) \
          $(PNR_RUN) flow/respin/$(2) > $(FLOW_BUILD)/$(4)/logs/ihp-sg13g2/$(4)/$(RESPIN)/$(basename $(2)).log 2>&1 \
          || (tail -20 $(FLOW_BUILD)/$(4)/logs/ihp-sg13g2/$(4)/$(RESPIN)/$(basename $(2)).log; false)

# ===============================================================
# Change 1: the lane's weight floor
# ===============================================================
$(LANE_RESPIN)/6_1_fill.odb: $(LANE_RESULTS)/6_final.odb flow/respin/change1_weight_floor.tcl $(RESPIN_SCRIPTS)
	$(call eco_run,$<,change1_weight_floor.tcl,$@,fitter_lane)
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_RESPIN)/6_1_fill.sdc

# Final report, netlist, DEF, parasitics and GDS by the stock flow
$(LANE_RESPIN)/6_final.gds: $(LANE_RESPIN)/6_1_fill.odb
	$(call ORFS_MAKE,fitter_lane) FLOW_VARIANT=$(RESPIN) do-6_report do-gds \
	    > $(FLOW_BUILD)/fitter_lane/logs/ihp-sg13g2/fitter_lane/$(RESPIN)/finish.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/fitter_lane/logs/ihp-sg13g2/fitter_lane/$(RESPIN)/finish.log; false)

# Views of the respun lane for the top's flow, as for the base
$(RESPIN_VIEWS): $(LANE_RESPIN)/6_final.gds $(call sums,constraints/fitter_lane_flow.sdc $(LANE_VIEW_SCRIPTS))
	$(call lane_flow_views,$(LANE_RESPIN)/6_final.odb,$(@D))

# ===============================================================
# Change 2: the top's clamp flag, over the respun lanes
# ===============================================================
$(TOP_RESPIN)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/respin/change2_clamp_flag.tcl $(RESPIN_SCRIPTS)
	$(call eco_run,$<,change2_clamp_flag.tcl,$@,fitter)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESPIN)/6_1_fill.sdc

$(TOP_RESPIN)/6_final.gds: $(TOP_RESPIN)/6_1_fill.odb $(RESPIN_VIEWS)
	$(call ORFS_MAKE,fitter) FLOW_VARIANT=$(RESPIN) LANE_VIEWS=$(RESPIN_VIEW_DIR) \
	    LANE_GDS=$(LANE_RESPIN)/6_final.gds do-6_report do-gds \
	    > $(FLOW_BUILD)/fitter/logs/ihp-sg13g2/fitter/$(RESPIN)/finish.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/fitter/logs/ihp-sg13g2/fitter/$(RESPIN)/finish.log; false)

.PHONY: respin-lane respin-top respin
respin-lane: $(RESPIN_VIEWS)
respin-top: $(TOP_RESPIN)/6_final.gds
respin: respin-lane respin-top
