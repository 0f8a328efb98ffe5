# ---------------------------------------------------------------
# scripts.mk : cross-level measurements and respin checks
# ---------------------------------------------------------------
REPORTS       ?= $(PART_BUILD)/reports
FLAT_THREADS  ?= 2
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= slow fast

FLAT_SDC_func  ?= constraints/fitter.sdc
FLAT_SDC_shift ?= constraints/fitter_shift.sdc

# Flat timing, the clock report and the IR sum read one revision
# (REVISION, base or respin, as for the views): its routed databases,
# its sign-off runs, and a report folder of its own for the respin. The
# derivative has the base alone.
REVISION        ?= base
revision_of      = $(call signoff_config,$(1),$(REVISION))
REVISION_REPORTS = $(if $(filter base,$(REVISION)),$(REPORTS),$(REPORTS)/$(REVISION))

ifeq ($(filter $(REVISION),$(PARASITIC_REVISIONS)),)
$(error $(TOP_NAME) has no revision $(REVISION), only $(PARASITIC_REVISIONS))
endif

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
FLAT_RECORDS  = $(foreach level,$(LANE_NAME) $(TOP_NAME),$(call parasitics_record,$(level),$(REVISION)))

# ===============================================================
# Flat timing
# ===============================================================
# Each mode and corner in a session of its own. Every run is made and
# reported before the target fails on any of them. A miss of the level's
# revision that signoff/pending lists under TOP_flat_timing, with its worst
# slack in ns as the row's first word, is reported as listed down to that
# figure.
FLAT_LISTED = $(shell awk '$$1 == "$(TOP_NAME)_flat_timing" && $$2 ~ /^-?[0-9.]+$$/ {print $$2}' signoff/pending)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LANES=$(LANES) FLAT_SDC=$(FLAT_SDC_$(1)) \
           FLAT_LIBS="$(call corner_libs,$(2))" \
           FLAT_LANE_NETLIST=$(call flat_netlist,$(LANE_NAME),$(2)) FLAT_TOP_NETLIST=$(call flat_netlist,$(TOP_NAME),$(2)) \
           FLAT_LANE_SPEF=$(call flat_spef,$(LANE_NAME),$(2)) FLAT_TOP_SPEF=$(call flat_spef,$(TOP_NAME),$(2)) \
           FLAT_LANE_SOURCE="$(call flat_source,$(LANE_NAME),$(2))" FLAT_TOP_SOURCE="$(call flat_source,$(TOP_NAME),$(2))" \
           FLAT_REPORT=$(REVISION_REPORTS)/flat_timing_$(1)_$(2).txt

# Flat timing runs in sign-off's timer on one flat netlist and SPEF per
# corner, which flat_merge.py joins from both levels' own: each lane's
# cells go under the lane instance's name, and each net through a lane
# pin keeps its wire on both sides of the pin.
TIMER_RUN   ?= openroad -no_init -exit
FLAT_JOINED  = $(REVISION_REPORTS)/flat
FLAT_LEFS    = $(TECH_LEF) $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)

$(FLAT_JOINED)/$(TOP_NAME)_%.spef: $(FLAT_RECORDS) scripts/flat_merge.py
	mkdir -p $(@D)
	$(PYTHON) scripts/flat_merge.py --lanes $(LANES) \
	    --top-netlist $(call flat_netlist,$(TOP_NAME),$*) --lane-netlist $(call flat_netlist,$(LANE_NAME),$*) \
	    --top-spef $(call flat_spef,$(TOP_NAME),$*) --lane-spef $(call flat_spef,$(LANE_NAME),$*) \
	    --netlist-out $(FLAT_JOINED)/$(TOP_NAME)_$*.v --boundary-out $(FLAT_JOINED)/$(TOP_NAME)_$*.pins \
	    --spef-out $@.new
	mv $@.new $@

flat_joined_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LANES=$(LANES) FLAT_TOP=$(TOP_NAME) FLAT_SDC=$(FLAT_SDC_$(1)) \
                  FLAT_LIBS="$(call corner_libs,$(2))" FLAT_LEFS="$(FLAT_LEFS)" \
                  FLAT_NETLIST=$(FLAT_JOINED)/$(TOP_NAME)_$(2).v FLAT_SPEF=$(FLAT_JOINED)/$(TOP_NAME)_$(2).spef \
                  FLAT_BOUNDARY=$(FLAT_JOINED)/$(TOP_NAME)_$(2).pins \
                  FLAT_LANE_SOURCE="$(call flat_source,$(LANE_NAME),$(2)): $(call flat_spef,$(LANE_NAME),$(2))" \
                  FLAT_TOP_SOURCE="$(call flat_source,$(TOP_NAME),$(2)): $(call flat_spef,$(TOP_NAME),$(2))" \
                  FLAT_REPORT=$(REVISION_REPORTS)/flat_timing_$(1)_$(2).txt

.PHONY: flat-timing clock-report
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_JOINED)/$(TOP_NAME)_$(corner).spef)
	mkdir -p $(REVISION_REPORTS)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_joined_env,$(mode),$(corner)) $(if $(FLAT_LISTED),FLAT_LISTED_NS=$(FLAT_LISTED)) \
	        $(TIMER_RUN) -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	        > $(REVISION_REPORTS)/flat_timing_$(mode)_$(corner).log 2>&1 || status=1; \
	    grep -h "^flat_timing:" $(REVISION_REPORTS)/flat_timing_$(mode)_$(corner).log; \
	    grep -q "^flat_timing: \(PASS\|LISTED\)" $(REVISION_REPORTS)/flat_timing_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Clock trees in functional mode, loaded as hierarchy by flat_load.tcl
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

# Skew between clk and axil_clk at the pins, of either sign, on the
# crossing paths inside the block. SKEW_NS is the skew that the
# integration notes allow. The broken run states a skew past the margin
# and must fail.
SKEW_NS        ?= 0.15
SKEW_BROKEN_NS := 20
skew_run = $(call flat_env,func,$(1)) SKEW_NS=$(2) SKEW_REPORT=$(REVISION_REPORTS)/clock_skew_$(1)$(3).txt \
           $(PNR_RUN) -threads $(FLAT_THREADS) scripts/clock_skew.tcl > $(REVISION_REPORTS)/clock_skew_$(1)$(3).log 2>&1

.PHONY: clock-skew clock-skew-broken
clock-skew: $(FLAT_RECORDS)
	mkdir -p $(REVISION_REPORTS)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	    $(call skew_run,$(corner),$(SKEW_NS)) || status=1; \
	    grep -h "^clock_skew:\|^flat_timing:" $(REVISION_REPORTS)/clock_skew_$(corner).log; \
	    grep -q "^clock_skew: PASS" $(REVISION_REPORTS)/clock_skew_$(corner).log || status=1;) \
	exit $$status

clock-skew-broken: $(FLAT_RECORDS)
	mkdir -p $(REVISION_REPORTS)
	! $(call skew_run,slow,$(SKEW_BROKEN_NS),_broken)
	grep "^flat_timing: FAIL negative slack with the stated skew" $(REVISION_REPORTS)/clock_skew_slow_broken.log

# ===============================================================
# IR drop
# ===============================================================
# The top's own sign-off run may be missing while the lane's is there.
# The flow's drop report then stands in, and is labelled as such.
.PHONY: ir-sum
ir-sum:
	mkdir -p $(REVISION_REPORTS)
	$(PYTHON) scripts/ir_sum.py --lane $(SIGNOFF_BUILD)/$(call revision_of,$(LANE_NAME)) \
	    --top $(SIGNOFF_BUILD)/$(call revision_of,$(TOP_NAME)) \
	    --top-flow-log $(FLOW_BUILD)/$(TOP_NAME)/logs/ihp-sg13g2/$(TOP_NAME)/$(REVISION)/6_report.log --lanes $(LANES) \
	    --report $(REVISION_REPORTS)/ir_sum.txt

# ===============================================================
# Layout figures
# ===============================================================
# The floorplan is written as DEF here, from the database alone, so that
# the figures never start a layout. The lane's pin script is its own or
# the one its settings take.
LAYOUT_DIR    := $(REPORTS)/layout
LAYOUT_START  ?= 2_floorplan
LAYOUT_PINS   := $(firstword $(wildcard $(addsuffix /pins.tcl,$(call level_dirs,$(LANE_NAME)))))
floorplan_def  = $(LAYOUT_DIR)/$(1)_$(LAYOUT_START).def

# Floorplan DEF of each level named
define floorplan_defs
	mkdir -p $(LAYOUT_DIR)
	$(foreach level,$(1),\
	    (STAGE_ODB=$(call ORFS_RESULTS,$(level))/$(LAYOUT_START).odb STAGE_DEF=$(call floorplan_def,$(level)) \
	    $(PNR_RUN) flow/common/write_def.tcl > $(call floorplan_def,$(level)).log 2>&1 \
	    || (tail $(call floorplan_def,$(level)).log; false)) &&) true
endef

.PHONY: layout-figures layout-figures-lane
layout-figures:
	$(call floorplan_defs,$(LANE_NAME) $(TOP_NAME))
	$(PYTHON) scripts/layout_figures.py \
	    --lane-start $(call floorplan_def,$(LANE_NAME)) --lane-final $(LANE_FINAL)/6_final.def \
	    --top-start $(call floorplan_def,$(TOP_NAME)) --top-final $(TOP_FINAL)/6_final.def \
	    --lef $(PICTURE_LEFS) $(LANE_VIEWS) --lane-pins $(LAYOUT_PINS) \
	    --report $(REPORTS)/layout_figures.txt

# The lane alone, before the top is laid out
layout-figures-lane:
	$(call floorplan_defs,$(LANE_NAME))
	$(PYTHON) scripts/layout_figures.py \
	    --lane-start $(call floorplan_def,$(LANE_NAME)) --lane-final $(LANE_FINAL)/6_final.def \
	    --lef $(PICTURE_LEFS) --lane-pins $(LAYOUT_PINS) --report $(REPORTS)/layout_figures_lane.txt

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

# Copies of each level's respin with one edit by tests/netlist_edit.py,
# which picks its spares, flops and cells by query. The gate cases wire
# in as many free spares as bring the respin's own count to the limit,
# then one more. Each case must pass or fail as named, a failure with the
# expected message.
ECO_SELFTEST := $(ECO_REPORTS)/eco_gates_selftest
eco_base      = $(call revision_file,$(1),$(BASE_REVISION),6_final.v)
eco_respin    = $(call revision_file,$(1),$(RESPIN_REVISION),6_final.v)

# Copy of the respin with an edit (level, case, edit) and its count
# against the base (level, case, lane or top)
eco_edit  = $(PYTHON) tests/netlist_edit.py $(3) --input $(call eco_respin,$(1)) --output $(ECO_SELFTEST)/$(2).v \
                > $(ECO_SELFTEST)/$(2).edit || (cat $(ECO_SELFTEST)/$(2).edit; false)
eco_count = $(call eco_$(3),$(call eco_base,$(1)),$(ECO_SELFTEST)/$(2).v) > $(ECO_SELFTEST)/$(2).log

# Gates a copy in the respin's own count, and the instance an edit chose
eco_used   = $$(sed -n 's/^count_eco_gates: \([0-9]*\) gates a copy, .*/\1/p' $(ECO_SELFTEST)/$(1)_respin.log)
eco_chosen = $$(sed -n 's/^netlist_edit: chose \([^,]*\),.*/\1/p' $(ECO_SELFTEST)/$(1).edit)

# A case that must fail: level, lane or top, case, edit, message with
# $$name for the chosen instance
define eco_failing
	$(call eco_edit,$(1),$(2)_$(3),$(4))
	! $(call eco_count,$(1),$(2)_$(3),$(2))
	name="$(call eco_chosen,$(2)_$(3))" && test -n "$$name" && grep -F "count_eco_gates: $(5)" $(ECO_SELFTEST)/$(2)_$(3).log
endef

# Cases of one level: level, lane or top, copies, gate limit, spare flops
define eco_level
	$(call eco_$(2),$(call eco_base,$(1)),$(call eco_respin,$(1))) > $(ECO_SELFTEST)/$(2)_respin.log \
	    || (cat $(ECO_SELFTEST)/$(2)_respin.log; false)
	grep "gates a copy," $(ECO_SELFTEST)/$(2)_respin.log
	$(call eco_edit,$(1),$(2)_within,add-gates --count $$(( $(4) / $(3) - $(call eco_used,$(2)) )))
	$(call eco_count,$(1),$(2)_within,$(2)) || (cat $(ECO_SELFTEST)/$(2)_within.log; false)
	grep -x "count_eco_gates: $$(( $(4) / $(3) )) gates a copy, $(3) copies, $$(( $(4) / $(3) * $(3) )) in all (at most $(4)), $(5) spare flops (exactly $(5))" \
	    $(ECO_SELFTEST)/$(2)_within.log
	$(call eco_edit,$(1),$(2)_over,add-gates --count $$(( $(4) / $(3) - $(call eco_used,$(2)) + 1 )))
	! $(call eco_count,$(1),$(2)_over,$(2))
	grep -x "count_eco_gates: $$(( $(4) / $(3) + 1 )) gates a copy times $(3) is $$(( ($(4) / $(3) + 1) * $(3) )), over $(4)" \
	    $(ECO_SELFTEST)/$(2)_over.log
	$(call eco_failing,$(1),$(2),scan_in,flop-pin --pin SCD,spare flop $$name: SCD moved from)
	$(call eco_failing,$(1),$(2),scan_enable,flop-pin --pin SCE,spare flop $$name: SCE moved from)
	$(call eco_failing,$(1),$(2),clock,flop-pin --pin CLK,spare flop $$name: CLK moved from)
	$(call eco_failing,$(1),$(2),spare_master,resize --spare,spare $$name changed its master from)
	$(call eco_failing,$(1),$(2),base_master,resize,cell $$name changed its master from)
endef

.PHONY: eco-gates-selftest
eco-gates-selftest:
	mkdir -p $(ECO_SELFTEST)
	$(call eco_level,fitter_lane,lane,$(LANES),$(ECO_LANE_GATES),$(ECO_LANE_FLOPS))
	$(call eco_level,fitter,top,1,$(ECO_TOP_GATES),$(ECO_TOP_FLOPS))
	rm -f $(ECO_SELFTEST)/*.v
