# ---------------------------------------------------------------
# power.mk : workload power estimate of a stage, by unit
# ---------------------------------------------------------------
POWER_BUILD     ?= $(PART_BUILD)/power
POWER_THREADS   ?= 2
POWER_MIN_SHARE ?= 0.98
POWER_DEPTH     ?= 1
LEVEL           ?= $(LANE_NAME)

# ===============================================================
# Activity
# ===============================================================
# One workload run of the RTL dumps lane 0 and the top's own units. The
# window counts rising edges of clk, and by default is the whole run, as
# sign-off's power figure is. The dump is large and is removed once each
# level's activity is counted.
POWER_FROM ?= 0
POWER_TO   ?=
POWER_ACTIVITY := $(POWER_BUILD)/activity
POWER_WINDOW   := $(POWER_ACTIVITY)/window.txt

POWER_BENCH = $(TOP_RTL) $(foreach sram,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
              $(call part_file,tb/models/sg13g2_slgcp_1.sv) $(call part_file,tb/fitter_tb_checks.sv) \
              $(call part_file,tb/fitter_tb.sv) tb/power/power_dump.sv

POWER_LANE_SCOPE := fitter_tb/dut/g_lane[0]/u_lane
POWER_TOP_SCOPE  := fitter_tb/dut
power_window      = --from-cycle $(POWER_FROM) $(if $(POWER_TO),--to-cycle $(POWER_TO))

$(POWER_WINDOW): FORCE
	mkdir -p $(@D)
	echo "$(power_window)" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(POWER_ACTIVITY)/$(LANE_NAME).tsv $(POWER_ACTIVITY)/$(TOP_NAME).tsv &: $(TOP_RTL) $(call part_file,tb/fitter_tb.sv) \
                                                                         tb/power/power_dump.sv scripts/power_activity.py \
                                                                         $(POWER_WINDOW)
	$(SIM_RUN) +define+FUNCTIONAL $(POWER_BENCH) --top fitter_tb --seed 1 --threads $(POWER_THREADS) \
	    +test=workload +cases=$(call part_file,tests/cases) $(SIM_VCD_ARRAYS) +power_vcd=$(@D)/workload.vcd \
	    > $(@D)/workload.log 2>&1 || (tail $(@D)/workload.log; false)
	tail -1 $(@D)/workload.log | grep -qx "BENCH PASS"
	$(PYTHON) scripts/power_activity.py $(@D)/workload.vcd --clock fitter_tb/clk $(power_window) \
	    --scope '$(POWER_LANE_SCOPE)' $(@D)/$(LANE_NAME).tsv > $(@D)/$(LANE_NAME).log 2>&1 & \
	$(PYTHON) scripts/power_activity.py $(@D)/workload.vcd --clock fitter_tb/clk $(power_window) \
	    --scope '$(POWER_TOP_SCOPE)' $(@D)/$(TOP_NAME).tsv --pins '$(POWER_LANE_SCOPE)' > $(@D)/$(TOP_NAME).log 2>&1; \
	top=$$?; wait $$!; lane=$$?; cat $(@D)/$(LANE_NAME).log $(@D)/$(TOP_NAME).log; \
	rm -f $(@D)/workload.vcd; test $$top -eq 0 -a $$lane -eq 0

.PHONY: power-activity
power-activity: $(POWER_ACTIVITY)/$(LANE_NAME).tsv

# ===============================================================
# Report
# ===============================================================
# A stage's database of either level at the typical corner, with the
# sign-off constraints of functional mode, as make power-report
# LEVEL=fitter3 STAGE=4_cts PART=fitter3. The routed stage reads its SPEF.
# At the top each lane counts with the lane's own estimate at
# LANE_POWER_STAGE, or with LANE_POWER_MW where that is given.
POWER_RESULTS_LANE ?= $(LANE_RESULTS)
POWER_RESULTS_TOP  ?= $(TOP_RESULTS)
POWER_LANE_LIB     ?= $(call lane_lib,$(TOP_NAME),typ)
LANE_POWER_STAGE   ?= 6_final
LANE_POWER_MW      ?=
POWER_SCRIPTS      := flow/common/power_report.tcl flow/common/stage_constraints.tcl

lane_power = $(or $(LANE_POWER_MW),$$(awk '$$1 == "total_mw" {print $$2}' $(POWER_BUILD)/$(LANE_NAME)/$(LANE_POWER_STAGE)/summary.txt))

# Level, stage, libraries, activity, macro figures, results, output folder
power_run = mkdir -p $(7) && POWER_LIBS="$(3)" POWER_ACTIVITY=$(4) POWER_MACRO_MW="$(5)" POWER_DIR=$(7) \
            POWER_MIN_SHARE=$(POWER_MIN_SHARE) POWER_DEPTH=$(POWER_DEPTH) POWER_THREADS=$(POWER_THREADS) \
            STAGE_ODB=$(6)/$(2).odb \
            STAGE_SDC=$(call signoff_sdc,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
            $(PNR_RUN) flow/common/power_report.tcl > $(7)/power.log 2>&1

LANE_POWER_LIBS = $(call corner_libs,typ)
TOP_POWER_LIBS  = $(call corner_libs,typ) $(POWER_LANE_LIB)
LANE_FIGURE     = $(LANE_NAME)=$(lane_power)

$(POWER_BUILD)/$(LANE_NAME)/%/summary.txt: $(POWER_RESULTS_LANE)/%.odb $(POWER_ACTIVITY)/$(LANE_NAME).tsv $(POWER_SCRIPTS)
	$(call power_run,$(LANE_NAME),$*,$(LANE_POWER_LIBS),$(POWER_ACTIVITY)/$(LANE_NAME).tsv,,$(POWER_RESULTS_LANE),$(@D)) \
	    || (tail -20 $(@D)/power.log; false)
	grep '^power_report:' $(@D)/power.log

$(POWER_BUILD)/$(TOP_NAME)/%/summary.txt: $(POWER_RESULTS_TOP)/%.odb $(POWER_ACTIVITY)/$(TOP_NAME).tsv $(POWER_SCRIPTS) \
                                          $(if $(LANE_POWER_MW),,$(POWER_BUILD)/$(LANE_NAME)/$(LANE_POWER_STAGE)/summary.txt)
	$(call power_run,$(TOP_NAME),$*,$(TOP_POWER_LIBS),$(POWER_ACTIVITY)/$(TOP_NAME).tsv,$(LANE_FIGURE),$(POWER_RESULTS_TOP),$(@D)) \
	    || (tail -20 $(@D)/power.log; false)
	grep '^power_report:' $(@D)/power.log

.PHONY: power-report
power-report: $(POWER_BUILD)/$(LEVEL)/$(STAGE)/summary.txt
	cat $(POWER_BUILD)/$(LEVEL)/$(STAGE)/units.rpt

# ===============================================================
# Checks
# ===============================================================
# The lane's report on an activity without the generator's registers
# must stop at the share of annotated registers
POWER_NEGATIVE := $(POWER_BUILD)/negative

.PHONY: power-negative
power-negative: $(POWER_ACTIVITY)/$(LANE_NAME).tsv
	mkdir -p $(POWER_NEGATIVE)
	grep -v '^u_generator/' $< > $(POWER_NEGATIVE)/$(LANE_NAME).tsv
	! ($(call power_run,$(LANE_NAME),$(STAGE),$(LANE_POWER_LIBS),$(POWER_NEGATIVE)/$(LANE_NAME).tsv,,$(POWER_RESULTS_LANE),$(POWER_NEGATIVE)/$(LANE_NAME)))
	grep -m 1 'registers from the RTL annotated, under' $(POWER_NEGATIVE)/$(LANE_NAME)/power.log

# ===============================================================
# Calibration
# ===============================================================
# Estimates of a signed-off build's layouts at placement, after the tree
# and routed, against that build's sign-off figures, as make
# power-calibrate PART=fitter3 POWER_REFERENCE=/path/to/build
POWER_REFERENCE   ?=
POWER_STAGES      ?= 3_place 4_cts 6_final
POWER_CALIBRATION := $(POWER_BUILD)/calibration

reference_part     = $(patsubst $(PROJECT_ROOT)/build%,$(POWER_REFERENCE)%,$(PART_BUILD))
reference_results  = $(reference_part)/flow/$(1)/results/ihp-sg13g2/$(1)/base
reference_lane_lib = $(patsubst $(PART_BUILD)/%,$(reference_part)/%,$(POWER_LANE_LIB))

.PHONY: power-calibrate
power-calibrate: $(POWER_ACTIVITY)/$(LANE_NAME).tsv
	test -n "$(POWER_REFERENCE)" || (echo "power-calibrate: POWER_REFERENCE names no build"; false)
	$(foreach level,$(LANE_NAME) $(TOP_NAME),$(foreach stage,$(POWER_STAGES),\
	    $(MAKE) --no-print-directory $(POWER_CALIBRATION)/$(level)/$(stage)/summary.txt POWER_BUILD=$(POWER_CALIBRATION) \
	        POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_RESULTS_LANE=$(call reference_results,$(LANE_NAME)) \
	        POWER_RESULTS_TOP=$(call reference_results,$(TOP_NAME)) POWER_LANE_LIB=$(reference_lane_lib) &&)) true
	$(PYTHON) scripts/power_compare.py --estimates $(POWER_CALIBRATION) --signoff $(POWER_REFERENCE)/signoff \
	    --lane $(LANE_NAME) --top $(TOP_NAME) --lanes $(LANES) --stages $(POWER_STAGES) | tee $(POWER_CALIBRATION)/calibration.txt
