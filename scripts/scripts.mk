# ---------------------------------------------------------------
# scripts.mk : cross-level measurements and respin checks
# ---------------------------------------------------------------
REPORTS       ?= $(PROJECT_ROOT)/build/reports
FLAT_THREADS  ?= 2
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= slow fast

FLAT_SDC_func  ?= constraints/fitter.sdc
FLAT_SDC_shift ?= constraints/fitter_shift.sdc

# Flat timing, the clock report and the IR sum read one revision
# (REVISION, base or respin, as for the views): its routed databases,
# its sign-off runs, and a report folder of its own for the respin.
REVISION        ?= base
revision_of      = $(call signoff_config,$(1),$(REVISION))
REVISION_REPORTS = $(if $(filter base,$(REVISION)),$(REPORTS),$(REPORTS)/$(REVISION))

# ===============================================================
# Parasitics and netlists
# ===============================================================
# Each level is timed with the sign-off extraction of the corner and the
# netlist that went with it (parasitics.mk): maximum RC at slow and
# minimum RC at fast. A record that can't be made fails the target.
flat_spef    = $(call parasitics_spef,$(1),$(REVISION),$(2))
flat_netlist = $(call parasitics_netlist,$(1),$(REVISION))
flat_source  = sign-off SPEF at $(FLAT_RC_$(2))
FLAT_RC_slow := max RC
FLAT_RC_fast := min RC
FLAT_RECORDS  = $(foreach level,fitter_lane fitter,$(call parasitics_record,$(level),$(REVISION)))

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
           FLAT_REPORT=$(REVISION_REPORTS)/flat_timing_$(1)_$(2).txt

.PHONY: flat-timing clock-report
flat-timing: $(FLAT_RECORDS)
	mkdir -p $(REVISION_REPORTS)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_env,$(mode),$(corner)) $(PNR_RUN) -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	        > $(REVISION_REPORTS)/flat_timing_$(mode)_$(corner).log 2>&1 || status=1; \
	    grep -h "^flat_timing:" $(REVISION_REPORTS)/flat_timing_$(mode)_$(corner).log; \
	    grep -q "^flat_timing: PASS" $(REVISION_REPORTS)/flat_timing_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Clock trees in functional mode
clock-report: $(FLAT_RECORDS)
	mkdir -p $(REVISION_REPORTS)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_env,func,$(corner)) CLOCK_REPORT=$(REVISION_REPORTS)/clock_report_$(corner).txt \
	        $(PNR_RUN) -threads $(FLAT_THREADS) scripts/clock_report.tcl \
	        > $(REVISION_REPORTS)/clock_report_$(corner).log 2>&1 || status=1; \
	    grep -h "^clock_report:\|^flat_timing:" $(REVISION_REPORTS)/clock_report_$(corner).log; \
	    grep -q "^clock_report: .* written" $(REVISION_REPORTS)/clock_report_$(corner).log || status=1;) \
	exit $$status

# ===============================================================
# IR drop
# ===============================================================
# The top's own sign-off run may be missing while the lane's is there.
# The flow's drop report then stands in, and is labelled as such.
.PHONY: ir-sum
ir-sum:
	mkdir -p $(REVISION_REPORTS)
	$(PYTHON) scripts/ir_sum.py --lane $(SIGNOFF_BUILD)/$(call revision_of,fitter_lane) \
	    --top $(SIGNOFF_BUILD)/$(call revision_of,fitter) \
	    --top-flow-log $(FLOW_BUILD)/fitter/logs/ihp-sg13g2/fitter/$(REVISION)/6_report.log --lanes $(LANES) \
	    --report $(REVISION_REPORTS)/ir_sum.txt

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

# ===============================================================
# Metal-only respin
# ===============================================================
# A level's two revisions by the flow's revision folders. The XOR needs
# the layout tool's Python module.
BASE_REVISION   ?= base
RESPIN_REVISION ?= respin
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
XOR_THREADS     ?= 4
ECO_REPORTS     := $(REPORTS)/eco

# Limits of the two changes. The lane's gates count once for every lane.
ECO_LANE_GATES  := 29
ECO_LANE_FLOPS  := 0
ECO_TOP_GATES   := 19
ECO_TOP_FLOPS   := 1

xor_run  = $(LAYOUT_PYTHON) scripts/xor_below_metal1.py --threads $(XOR_THREADS) --base $(1) --respin $(2)
eco_lane = $(PYTHON) scripts/count_eco_gates.py --base $(1) --respin $(2) \
               --max-gates $(ECO_LANE_GATES) --copies $(or $(3),$(LANES)) --flops $(ECO_LANE_FLOPS)
eco_top  = $(PYTHON) scripts/count_eco_gates.py --base $(1) --respin $(2) \
               --max-gates $(ECO_TOP_GATES) --flops $(ECO_TOP_FLOPS)

# The report is printed before the exit status is passed on
report_run = $(1) > $(2); status=$$?; cat $(2); exit $$status

.PHONY: xor-lane xor-top eco-gates-lane eco-gates-top
xor-lane:
	mkdir -p $(ECO_REPORTS)
	@$(call report_run,$(call xor_run,$(call revision_file,fitter_lane,$(BASE_REVISION),6_final.gds),\
	    $(call revision_file,fitter_lane,$(RESPIN_REVISION),6_final.gds)),$(ECO_REPORTS)/xor_lane.txt)

xor-top:
	mkdir -p $(ECO_REPORTS)
	@$(call report_run,$(call xor_run,$(call revision_file,fitter,$(BASE_REVISION),6_final.gds),\
	    $(call revision_file,fitter,$(RESPIN_REVISION),6_final.gds)),$(ECO_REPORTS)/xor_top.txt)

eco-gates-lane:
	mkdir -p $(ECO_REPORTS)
	@$(call report_run,$(call eco_lane,$(call revision_file,fitter_lane,$(BASE_REVISION),6_final.v),\
	    $(call revision_file,fitter_lane,$(RESPIN_REVISION),6_final.v)),$(ECO_REPORTS)/eco_gates_lane.txt)

eco-gates-top:
	mkdir -p $(ECO_REPORTS)
	@$(call report_run,$(call eco_top,$(call revision_file,fitter,$(BASE_REVISION),6_final.v),\
	    $(call revision_file,fitter,$(RESPIN_REVISION),6_final.v)),$(ECO_REPORTS)/eco_gates_top.txt)

# ===============================================================
# Respin check self-tests
# ===============================================================
# The base lane's GDS against copies with one front-end change each,
# which must fail with the expected message, and against a plain copy,
# which must pass. The base is copied first, since the flow rewrites it.
XOR_SELFTEST := $(ECO_REPORTS)/xor_selftest
XOR_EDITS    := add-shape move-instance widen-gate drop-layer empty-macro

xor_expected_add-shape     := Activ.drawing  *1/0  *[0-9]*  *[0-9]*  *[1-9]
xor_expected_move-instance := FAIL, [0-9]* layers differ
xor_expected_widen-gate    := GatPoly.drawing  *5/0  *[0-9]*  *[0-9]*  *[1-9]
xor_expected_drop-layer    := FAIL, layer pSD.drawing (14/0) is in the base only
xor_expected_empty-macro   := cell RM_IHPSG13_1P_[0-9a-z_]* holds [0-9]* shapes below Metal1 in the base and 0 in the respin
xor_expected_truncated     := FAIL, .* cannot be read

.PHONY: xor-selftest
xor-selftest:
	mkdir -p $(XOR_SELFTEST)
	cp $(call revision_file,fitter_lane,$(BASE_REVISION),6_final.gds) $(XOR_SELFTEST)/base.gds
	cp $(XOR_SELFTEST)/base.gds $(XOR_SELFTEST)/copy.gds
	$(call xor_run,$(XOR_SELFTEST)/base.gds,$(XOR_SELFTEST)/copy.gds) > $(XOR_SELFTEST)/copy.log \
	    || (cat $(XOR_SELFTEST)/copy.log; false)
	tail -1 $(XOR_SELFTEST)/copy.log
	$(foreach edit,$(XOR_EDITS),\
	    $(LAYOUT_PYTHON) tests/gds_edit.py $(edit) --input $(XOR_SELFTEST)/base.gds --output $(XOR_SELFTEST)/$(edit).gds && \
	    ! $(call xor_run,$(XOR_SELFTEST)/base.gds,$(XOR_SELFTEST)/$(edit).gds) > $(XOR_SELFTEST)/$(edit).log && \
	    grep -q "$(xor_expected_$(edit))" $(XOR_SELFTEST)/$(edit).log && \
	    echo "$(edit): $$(grep -m1 "$(xor_expected_$(edit))" $(XOR_SELFTEST)/$(edit).log)" &&) true
	head -c 4000000 $(XOR_SELFTEST)/base.gds > $(XOR_SELFTEST)/truncated.gds
	! $(call xor_run,$(XOR_SELFTEST)/base.gds,$(XOR_SELFTEST)/truncated.gds) > $(XOR_SELFTEST)/truncated.log
	grep "$(xor_expected_truncated)" $(XOR_SELFTEST)/truncated.log
	rm -f $(XOR_SELFTEST)/*.gds

# Spare rewiring by the edit rules of tests/cases/eco_count on copies of
# the base netlists. Each case must pass or fail as named, a failure with
# the expected message. The lane cases are written for two lanes, so they
# count two copies whatever LANES is.
ECO_SELFTEST := $(ECO_REPORTS)/eco_gates_selftest
ECO_CASES    := tests/cases/eco_count

# The copy is made first, so that a case that must fail fails only in the
# count
eco_copy = $(PYTHON) tests/netlist_edit.py --input $(call revision_file,$(1),$(BASE_REVISION),6_final.v) \
               --output $(ECO_SELFTEST)/$(2).v --rules $(foreach rules,$(3),$(ECO_CASES)/$(rules).rules)
eco_case = $(call eco_$(3),$(call revision_file,$(1),$(BASE_REVISION),6_final.v),$(ECO_SELFTEST)/$(2).v,2) \
               > $(ECO_SELFTEST)/$(2).log

.PHONY: eco-gates-selftest
eco-gates-selftest:
	mkdir -p $(ECO_SELFTEST)
	$(call eco_copy,fitter_lane,lane_within,lane_within)
	$(call eco_case,fitter_lane,lane_within,lane) || (cat $(ECO_SELFTEST)/lane_within.log; false)
	grep -x "count_eco_gates: 14 gates a copy, 2 copies, 28 in all (at most 29), 0 spare flops (exactly 0)" \
	    $(ECO_SELFTEST)/lane_within.log
	$(call eco_copy,fitter_lane,lane_one_more,lane_within lane_one_more)
	! $(call eco_case,fitter_lane,lane_one_more,lane)
	grep -x "count_eco_gates: 15 gates a copy times 2 is 30, over 29" $(ECO_SELFTEST)/lane_one_more.log
	$(call eco_copy,fitter,top_within,top_within)
	$(call eco_case,fitter,top_within,top) || (cat $(ECO_SELFTEST)/top_within.log; false)
	grep -x "count_eco_gates: 3 gates a copy, 1 copies, 3 in all (at most 19), 1 spare flops (exactly 1)" \
	    $(ECO_SELFTEST)/top_within.log
	$(call eco_copy,fitter,top_clock,top_within top_clock)
	! $(call eco_case,fitter,top_clock,top)
	grep "count_eco_gates: spare flop spare_19_5_flop_0: CLK moved" $(ECO_SELFTEST)/top_clock.log
	sed 's/^ sg13g2_inv_1 spare_5_2_inv_0 / sg13g2_inv_2 spare_5_2_inv_0 /' \
	    $(call revision_file,fitter_lane,$(BASE_REVISION),6_final.v) > $(ECO_SELFTEST)/lane_master.v
	! $(call eco_lane,$(call revision_file,fitter_lane,$(BASE_REVISION),6_final.v),$(ECO_SELFTEST)/lane_master.v,2) \
	    > $(ECO_SELFTEST)/lane_master.log
	grep "count_eco_gates: spare spare_5_2_inv_0 changed its master" $(ECO_SELFTEST)/lane_master.log
	rm -f $(ECO_SELFTEST)/*.v
