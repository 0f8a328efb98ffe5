# ---------------------------------------------------------------
# equiv.mk : netlists of both levels proved against the RTL
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================
EQUIV_REF     := $(SYNTH_EXE) ref
EQUIV_SCRIPTS := $(abspath $(TOOLS_DIR))/equiv
EQUIV_BUILD   ?= $(PART_BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 1800

# Scan is held off, and the scan outputs are left out on both sides
# because the stitched chains drive them where the RTL ties them low.
EQUIV_HOLD := scan_en test_mode
EQUIV_DROP := scan_out

EQUIV_LIBS = $(STDCELL_SLOW) $(SRAM_SLOW)

# ===============================================================
# Levels
# ===============================================================
# The part's lane and top (PART in flow.mk). This file is read before
# their names are set, so a level's settings are found by its role.
equiv_role = $(if $(filter $(LANE_NAME),$(1)),lane,top)

equiv_rtl_lane     = $(LANE_RTL)
equiv_options_lane =
equiv_clocks_lane  = clk
equiv_synth_lane   = $(LANE_SYNTH)

# The lane is a black box at the top, compared at its pins
equiv_rtl_top     = $(TOP_RTL)
equiv_options_top = -G LANES=$(LANES) --blackbox $(LANE_NAME)
equiv_clocks_top  = clk axil_clk
equiv_synth_top   = $(TOP_SYNTH)

# At three lanes the top's RTL reads past the end of arrays of three,
# six and twelve entries, where the reference holds x. After a reset
# these reads stay in range or are masked, but under golden_x free no
# relation covers a power-up with an index past the end, so an x of the
# top's reference may take any value.
EQUIV_GOLDEN_X_fitter3 := dont_care
equiv_x_options = $(if $(EQUIV_GOLDEN_X_$(1)),--golden-x $(EQUIV_GOLDEN_X_$(1)) --findings $(EQUIV_BUILD)/$(1)/inputs/findings.txt)

# Without the stages no relation was found at the derivative's top, and
# the stages do not lead to a routed netlist. The routed top of a part
# named here is proved against the synthesized top, after the proof of
# that netlist against the RTL, and so against the RTL in two steps.
# PART is read in a prerequisite before flow.mk gives its default, which
# is not named here.
EQUIV_CHAINED_PARTS := fitter3
equiv_chained = $(filter $(PART),$(EQUIV_CHAINED_PARTS))

# The respin's netlists sit beside the base's, in a flow variant of
# their own, and the derivative's routed top is its ECO variant
EQUIV_VARIANT ?= base
equiv_routed = $(call revision_file,$(1),$(EQUIV_VARIANT),6_final.v)

# ===============================================================
# Recipes
# ===============================================================
# Reference of a level from its RTL, with the stages of its synthesis
define equiv_reference
rm -rf $(EQUIV_BUILD)/$(1)/inputs
mkdir -p $(EQUIV_BUILD)/$(1)/inputs
$(EQUIV_REF) --top $(1) $(equiv_options_$(call equiv_role,$(1))) $(foreach library,$(EQUIV_LIBS),--lib $(library)) \
    $(foreach port,$(EQUIV_DROP),--remove-port $(port)) --threads $(EQUIV_THREADS) \
    --findings $(EQUIV_BUILD)/$(1)/inputs/findings.txt -o $(EQUIV_BUILD)/$(1)/inputs/reference.v \
    $(equiv_rtl_$(call equiv_role,$(1))) > $(EQUIV_BUILD)/$(1)/reference.log 2>&1 || (tail $(EQUIV_BUILD)/$(1)/reference.log; false)
cp -r $(dir $(equiv_synth_$(call equiv_role,$(1))))stages $(EQUIV_BUILD)/$(1)/inputs/stages
endef

# Job file of a proof: level, name, further options
define equiv_job
$(PYTHON) $(EQUIV_SCRIPTS)/job.py write --top $(1) --reference inputs/reference.v --netlist inputs/$(2).v \
    $(foreach library,$(EQUIV_LIBS),--lib $(library)) $(foreach clock,$(equiv_clocks_$(call equiv_role,$(1))),--clock $(clock)) \
    $(foreach input,$(EQUIV_HOLD),--hold $(input)) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) \
    --name $(2) --output $(EQUIV_BUILD)/$(1)/$(2).yaml $(3)
rm -f $(EQUIV_BUILD)/$(1)/$(2).json $(EQUIV_BUILD)/$(1)/$(2).log $(EQUIV_BUILD)/$(1)/$(2).out
endef

# One netlist against the reference: level, name, netlist, job options
# and, where one is given, a register that keeps an RTL name but not its
# value (a twin of the register that took over the name's role). The
# checker takes a register's name as the first guess of its partner, and
# that register misleads the guess, so the proof reads a copy in which
# only its instance name changes. The checker refuses a path through a
# link, so it runs in the real folder, with its inputs one folder below.
define equiv_prove
test -s $(3) || (echo "$(3) is missing"; false)
$(PYTHON) $(EQUIV_SCRIPTS)/drop_ports.py --top $(1) $(foreach port,$(EQUIV_DROP),--port $(port)) \
    --output $(EQUIV_BUILD)/$(1)/inputs/$(2).v $(3)
$(if $(5),$(PYTHON) $(EQUIV_SCRIPTS)/rename_instance.py --register '$(5)' --into '$(subst [,_,$(subst ],,$(5)))_twin' \
    --output $(EQUIV_BUILD)/$(1)/inputs/$(2).v $(EQUIV_BUILD)/$(1)/inputs/$(2).v)
$(call equiv_job,$(1),$(2),$(4))
cd $$(readlink -f $(EQUIV_BUILD)/$(1)) && $(EQUIV_RUN) $(2).yaml > $(2).out 2>&1 || (tail -3 $(2).out; false)
$(PYTHON) $(EQUIV_SCRIPTS)/job.py verdict --report $(EQUIV_BUILD)/$(1)/$(2).json --label "$(1) $(2)" \
    --summary $(EQUIV_BUILD)/$(1)/$(2).txt
endef

# ===============================================================
# Targets
# ===============================================================
.PHONY: equiv equiv-lane equiv-top equiv-negative
.PHONY: equiv-lane-reference equiv-lane-synth equiv-lane-routed
.PHONY: equiv-top-reference equiv-top-synth equiv-top-routed

equiv: equiv-lane equiv-top equiv-negative

equiv-lane: equiv-lane-synth equiv-lane-routed

equiv-top: equiv-top-synth equiv-top-routed

equiv-lane-reference:
	$(call equiv_reference,$(LANE_NAME))

equiv-top-reference:
	$(call equiv_reference,$(TOP_NAME))

# The stages guide the proof of the synthesized netlist only. Layout
# renames and resizes cells, and on the routed netlists the stages were
# seen to cost a minute and decide nothing.
equiv-lane-synth: equiv-lane-reference
	$(call equiv_prove,$(LANE_NAME),synth,$(LANE_SYNTH),$(strip --hints inputs/stages $(call equiv_x_options,$(LANE_NAME))))

equiv-lane-routed: equiv-lane-reference
	$(call equiv_prove,$(LANE_NAME),routed,$(call equiv_routed,$(LANE_NAME)),$(call equiv_x_options,$(LANE_NAME)))

equiv-top-synth: equiv-top-reference
	$(call equiv_prove,$(TOP_NAME),synth,$(TOP_SYNTH),$(strip --hints inputs/stages $(call equiv_x_options,$(TOP_NAME))))

equiv-top-routed: equiv-top-reference $(if $(equiv_chained),equiv-top-synth)
	$(call equiv_prove,$(TOP_NAME),routed,$(call equiv_routed,$(TOP_NAME)),$(if $(equiv_chained),--golden-netlist inputs/synth.v,$(call equiv_x_options,$(TOP_NAME))),$(EQUIV_TOP_TWIN))

# ===============================================================
# Negative proof
# ===============================================================
# The routed lane with one AND of a sum bit made an OR. The target
# passes only when the checker finds the difference (exit 1): no
# answer, a time-out or a crash fails it.
EQUIV_NEGATIVE_CELL   := sg13g2_and2_1
EQUIV_NEGATIVE_INTO   := sg13g2_or2_1
EQUIV_NEGATIVE_WITHIN := u_accumulator/u_sums/

equiv-negative: equiv-lane-reference
	test -s $(call equiv_routed,$(LANE_NAME))
	$(PYTHON) $(EQUIV_SCRIPTS)/drop_ports.py --top $(LANE_NAME) $(foreach port,$(EQUIV_DROP),--port $(port)) \
	    --output $(EQUIV_BUILD)/$(LANE_NAME)/inputs/negative.v $(call equiv_routed,$(LANE_NAME))
	$(PYTHON) $(EQUIV_SCRIPTS)/swap_cell.py --cell $(EQUIV_NEGATIVE_CELL) --into $(EQUIV_NEGATIVE_INTO) \
	    --within $(EQUIV_NEGATIVE_WITHIN) --output $(EQUIV_BUILD)/$(LANE_NAME)/inputs/negative.v \
	    $(EQUIV_BUILD)/$(LANE_NAME)/inputs/negative.v > $(EQUIV_BUILD)/$(LANE_NAME)/negative_cell.txt
	cat $(EQUIV_BUILD)/$(LANE_NAME)/negative_cell.txt
	$(call equiv_job,$(LANE_NAME),negative,)
	cd $$(readlink -f $(EQUIV_BUILD)/$(LANE_NAME)) && $(EQUIV_RUN) negative.yaml > negative.out 2>&1; \
	    test $$? -eq 1 || (tail -3 negative.out; false)
	$(PYTHON) $(EQUIV_SCRIPTS)/job.py verdict --report $(EQUIV_BUILD)/$(LANE_NAME)/negative.json \
	    --label "$(LANE_NAME) negative" --expect NOT-EQUIVALENT --code 1 --summary $(EQUIV_BUILD)/$(LANE_NAME)/negative.txt

# ===============================================================
# Respin
# ===============================================================
# The respin's synthesized and routed netlists of both levels against
# the patched RTL of their level, in a build folder of their own
EQUIV_RESPIN_BUILD = $(PROJECT_ROOT)/build/equiv_respin

# Change 2 makes a spare flop the output register of result bit 62. The
# base register of that bit keeps its RTL name and loads the same next
# value, but nothing reads it outside its scan chain.
EQUIV_RESPIN_TWIN := u_result/res_tdata[62]

.PHONY: equiv-respin
equiv-respin: respin-synth
	$(MAKE) --no-print-directory equiv-lane-synth equiv-lane-routed equiv-top-synth equiv-top-routed \
	    EQUIV_VARIANT=$(RESPIN) EQUIV_BUILD=$(EQUIV_RESPIN_BUILD) \
	    LANE_RTL="$(call respin_files,designs/fitter_lane.json)" TOP_RTL="$(call respin_files,design.json)" \
	    LANE_SYNTH=$(RESPIN_SYNTH)/fitter_lane/fitter_lane.v TOP_SYNTH=$(RESPIN_SYNTH)/fitter/fitter.v \
	    EQUIV_TOP_TWIN='$(EQUIV_RESPIN_TWIN)'

# ===============================================================
# Self-test of the renaming copy
# ===============================================================
# It has to rename the one register asked for and change no other line,
# and it has to fail on a register that is missing and on a new name
# that is already taken.
EQUIV_RENAME_CASE := tests/cases/equiv_rename/netlist.v
EQUIV_RENAME_TEST  = $(PROJECT_ROOT)/build/equiv_rename

.PHONY: equiv-rename-selftest
equiv-rename-selftest:
	rm -rf $(EQUIV_RENAME_TEST) && mkdir -p $(EQUIV_RENAME_TEST)
	$(PYTHON) $(EQUIV_SCRIPTS)/rename_instance.py --register 'u_out/data[1]' --into u_out/data_1_twin \
	    --output $(EQUIV_RENAME_TEST)/renamed.v $(EQUIV_RENAME_CASE) > $(EQUIV_RENAME_TEST)/renamed.log
	grep -x 'rename_instance: line 12, \\u_out/data\[1\]$$_DFFE_PP_ renamed \\u_out/data_1_twin, no other line changed' \
	    $(EQUIV_RENAME_TEST)/renamed.log
	diff $(EQUIV_RENAME_CASE) $(EQUIV_RENAME_TEST)/renamed.v | grep -c '^[<>]' | grep -x 2
	! $(PYTHON) $(EQUIV_SCRIPTS)/rename_instance.py --register 'u_out/data[2]' --into u_out/data_2_twin \
	    --output $(EQUIV_RENAME_TEST)/missing.v $(EQUIV_RENAME_CASE) 2> $(EQUIV_RENAME_TEST)/missing.log
	grep -x 'rename_instance: 0 instances of register u_out/data\[2\] in $(EQUIV_RENAME_CASE), expected 1' \
	    $(EQUIV_RENAME_TEST)/missing.log
	! $(PYTHON) $(EQUIV_SCRIPTS)/rename_instance.py --register 'u_out/data[0]' --into spare_0_0_flop_0 \
	    --output $(EQUIV_RENAME_TEST)/taken.v $(EQUIV_RENAME_CASE) 2> $(EQUIV_RENAME_TEST)/taken.log
	grep -x 'rename_instance: the name spare_0_0_flop_0 is already in $(EQUIV_RENAME_CASE)' $(EQUIV_RENAME_TEST)/taken.log
	@echo "equiv-rename-selftest: the copy renames one instance only and fails on a missing or taken name"
