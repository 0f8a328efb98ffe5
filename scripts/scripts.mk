# ---------------------------------------------------------------
# scripts.mk : flat timing, clock trees, IR sum and layout figures
# ---------------------------------------------------------------
REPORTS       ?= $(PROJECT_ROOT)/build/reports
SIGNOFF_BUILD ?= $(PROJECT_ROOT)/build/signoff
FLAT_THREADS  ?= 2
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= slow fast

FLAT_SDC_func  ?= constraints/fitter.sdc
FLAT_SDC_shift ?= constraints/fitter_shift.sdc

# ===============================================================
# Parasitics and netlists
# ===============================================================
# Sign-off's SPEF of a level and corner (max RC at slow, min RC at fast)
# with the netlist it was extracted with, where that run has left them
# and is newer than the level's routed database.
# Otherwise the routed database is extracted here with the platform's
# rules, at nominal RC for both corners.
FLAT_PARASITICS := $(REPORTS)/flat/parasitics
signoff_spef     = $(SIGNOFF_BUILD)/$(1)/parasitics/$(CELL_CORNER_$(2)).spef
signoff_netlist  = $(SIGNOFF_BUILD)/$(1)/layout/final.v
has_signoff      = $(shell test $(call signoff_spef,$(1),$(2)) -nt $(call ORFS_RESULTS,$(1))/6_final.odb \
                       -a $(call signoff_netlist,$(1)) -nt $(call ORFS_RESULTS,$(1))/6_final.odb && echo yes)

flat_spef    = $(if $(call has_signoff,$(1),$(2)),$(call signoff_spef,$(1),$(2)),$(FLAT_PARASITICS)/$(1).spef)
flat_netlist = $(if $(call has_signoff,$(1),$(2)),$(call signoff_netlist,$(1)),$(call ORFS_RESULTS,$(1))/6_final.v)
flat_source  = $(if $(call has_signoff,$(1),$(2)),sign-off SPEF at $(FLAT_RC_$(2)),extracted with the platform rules at nominal RC)
FLAT_RC_slow := max RC
FLAT_RC_fast := min RC

# The routed database is no prerequisite, so that these reports never
# start a layout. A missing one fails the extraction instead.
flat_extract = test -f $(call ORFS_RESULTS,$(1))/6_final.odb -a -s $(FLAT_PARASITICS)/$(1).spef \
               -a $(FLAT_PARASITICS)/$(1).spef -nt $(call ORFS_RESULTS,$(1))/6_final.odb \
               || (mkdir -p $(FLAT_PARASITICS) && \
               FLAT_EXTRACT_ODB=$(call ORFS_RESULTS,$(1))/6_final.odb FLAT_EXTRACT_SPEF=$(FLAT_PARASITICS)/$(1).spef \
               PLATFORM_DIR=$(PLATFORM_DIR) \
               $(PNR_RUN) -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_PARASITICS)/$(1).log 2>&1 \
               || (tail $(FLAT_PARASITICS)/$(1).log; false))

flat_parasitics = $(foreach level,fitter_lane fitter,\
                      $(if $(filter $(FLAT_PARASITICS)/%,$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner)))),\
                          $(call flat_extract,$(level)) &&)) true

# ===============================================================
# Flat timing
# ===============================================================
# Each mode and corner in a session of its own. Every run is made and
# reported before the target fails on any of them.
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LANES=$(LANES) FLAT_SDC=$(FLAT_SDC_$(1)) \
           FLAT_LIBS="$(call corner_libs,$(2))" \
           FLAT_LANE_NETLIST=$(call flat_netlist,fitter_lane,$(2)) FLAT_TOP_NETLIST=$(call flat_netlist,fitter,$(2)) \
           FLAT_LANE_SPEF=$(call flat_spef,fitter_lane,$(2)) FLAT_TOP_SPEF=$(call flat_spef,fitter,$(2)) \
           FLAT_LANE_SOURCE="$(call flat_source,fitter_lane,$(2))" FLAT_TOP_SOURCE="$(call flat_source,fitter,$(2))" \
           FLAT_REPORT=$(REPORTS)/flat_timing_$(1)_$(2).txt

.PHONY: flat-timing clock-report
flat-timing:
	mkdir -p $(REPORTS)
	$(flat_parasitics)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_env,$(mode),$(corner)) $(PNR_RUN) -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	        > $(REPORTS)/flat_timing_$(mode)_$(corner).log 2>&1 || status=1; \
	    grep -h "^flat_timing:" $(REPORTS)/flat_timing_$(mode)_$(corner).log; \
	    grep -q "^flat_timing: PASS" $(REPORTS)/flat_timing_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Clock trees in functional mode
clock-report:
	mkdir -p $(REPORTS)
	$(flat_parasitics)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_env,func,$(corner)) CLOCK_REPORT=$(REPORTS)/clock_report_$(corner).txt \
	        $(PNR_RUN) -threads $(FLAT_THREADS) scripts/clock_report.tcl \
	        > $(REPORTS)/clock_report_$(corner).log 2>&1 || status=1; \
	    grep -h "^clock_report:\|^flat_timing:" $(REPORTS)/clock_report_$(corner).log; \
	    grep -q "^clock_report: .* written" $(REPORTS)/clock_report_$(corner).log || status=1;) \
	exit $$status

# ===============================================================
# IR drop
# ===============================================================
# The top's own sign-off run may be missing while the lane's is there.
# The flow's drop report then stands in, and is labelled as such.
.PHONY: ir-sum
ir-sum:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/ir_sum.py --lane $(SIGNOFF_BUILD)/fitter_lane --top $(SIGNOFF_BUILD)/fitter \
	    --top-flow-log $(FLOW_BUILD)/fitter/logs/ihp-sg13g2/fitter/base/6_report.log --lanes $(LANES) \
	    --report $(REPORTS)/ir_sum.txt

# ===============================================================
# Layout figures
# ===============================================================
# The floorplan is written as DEF here, from the database alone, so that
# the figures never start a layout
LAYOUT_DIR    := $(REPORTS)/layout
LAYOUT_START  ?= 2_floorplan
floorplan_def  = $(LAYOUT_DIR)/$(1)_$(LAYOUT_START).def

.PHONY: layout-figures
layout-figures:
	mkdir -p $(LAYOUT_DIR)
	$(foreach level,fitter_lane fitter,\
	    (STAGE_ODB=$(call ORFS_RESULTS,$(level))/$(LAYOUT_START).odb STAGE_DEF=$(call floorplan_def,$(level)) \
	    $(PNR_RUN) flow/common/write_def.tcl > $(call floorplan_def,$(level)).log 2>&1 \
	    || (tail $(call floorplan_def,$(level)).log; false)) &&) true
	$(PYTHON) scripts/layout_figures.py \
	    --lane-start $(call floorplan_def,fitter_lane) --lane-final $(LANE_RESULTS)/6_final.def \
	    --top-start $(call floorplan_def,fitter) --top-final $(TOP_RESULTS)/6_final.def \
	    --lef $(PICTURE_LEFS) $(LANE_VIEWS) --lane-pins flow/fitter_lane/pins.tcl \
	    --report $(REPORTS)/layout_figures.txt
