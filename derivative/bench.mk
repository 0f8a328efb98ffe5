# ---------------------------------------------------------------
# bench.mk : bench, coverage, mutants and cross runs of fitter3
# ---------------------------------------------------------------
DERIVATIVE_THREADS ?= 4
DERIVATIVE_CHECKS  := $(DERIVATIVE_BUILD)/checks
DERIVATIVE_LEVELS  := $(DERIVATIVE) $(DERIVATIVE_LANE)
BENCH_GROUPS       := lock,design,bench

# Each level's run of some checks, with an output folder of its own
derivative_run = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out build/signoff/$(1).$(3) -j $(DERIVATIVE_THREADS)

# ===============================================================
# Bench
# ===============================================================
# Lock, design files and every bench run of both levels
.PHONY: $(DERIVATIVE)-bench
$(DERIVATIVE)-bench: $(DERIVATIVE)-src
	$(foreach level,$(DERIVATIVE_LEVELS),$(call derivative_run,$(level),$(BENCH_GROUPS),bench) &&) true

# ===============================================================
# Coverage
# ===============================================================
# Line and branch coverage of both levels by every bench run. Coverage
# counts the two solver cores as one module, so the workload runs once
# more with the checks bound into the design, which print each core's
# starts and fail when a core never starts.
DERIVATIVE_TRAFFIC = $(call design_files,$(DERIVATIVE_SRC)/design.json) $(SRAM_MODELS) \
                     $(DERIVATIVE_SRC)/tb/models/sg13g2_slgcp_1.sv $(DERIVATIVE_SRC)/tb/fitter_tb_checks.sv \
                     $(DERIVATIVE_SRC)/tb/fitter_tb.sv
DERIVATIVE_CORES  := 2

.PHONY: $(DERIVATIVE)-coverage
$(DERIVATIVE)-coverage: $(DERIVATIVE)-src
	$(foreach level,$(DERIVATIVE_LEVELS),$(call derivative_run,$(level),coverage,coverage) &&) true
	mkdir -p $(DERIVATIVE_CHECKS)
	$(SIM_RUN) +define+FUNCTIONAL $(DERIVATIVE_TRAFFIC) --top fitter_tb --seed 1 --threads $(DERIVATIVE_THREADS) \
	    +test=workload +cases=$(DERIVATIVE_SRC)/tests/cases | tee $(DERIVATIVE_CHECKS)/traffic.log
	test $$(grep -c 'u_traffic_check: core [0-9] of $(DERIVATIVE_CORES) started [1-9]' \
	    $(DERIVATIVE_CHECKS)/traffic.log) -eq $(DERIVATIVE_CORES)
	tail -1 $(DERIVATIVE_CHECKS)/traffic.log | grep -qx "BENCH PASS"

# ===============================================================
# Mutants
# ===============================================================
# Mutants of both levels, caught by the top's bench, one level a target
.PHONY: $(DERIVATIVE)-mutants $(addprefix mutants-,$(DERIVATIVE_LEVELS))
$(DERIVATIVE)-mutants: $(addprefix mutants-,$(DERIVATIVE_LEVELS))

$(addprefix mutants-,$(DERIVATIVE_LEVELS)): mutants-%: $(DERIVATIVE)-src
	$(call derivative_run,$*,mutants,mutants)

# ===============================================================
# Cross runs
# ===============================================================
# The derivative's bench and cases on its RTL with one change moved: the
# weight floor of change 1 added, which the numeric run must fail, and
# the clamp flag of change 2 taken out, which the clamp run must fail.
# Each must fail on a result beat, and the target fails if it passes or
# fails for another reason.
DERIVATIVE_CROSS := $(DERIVATIVE_BUILD)/cross
CROSS_CHANGES    := floor clamp
CROSS_PATCH_floor := eco/change1_weight_floor.patch
CROSS_PATCH_clamp := eco/change2_clamp_flag.patch
CROSS_APPLY_floor :=
CROSS_APPLY_clamp := -R
CROSS_TEST_floor  := +test=numeric
CROSS_TEST_clamp  := +test=clamp

.PHONY: $(DERIVATIVE)-cross $(addprefix $(DERIVATIVE)-cross-,$(CROSS_CHANGES))
$(DERIVATIVE)-cross: $(addprefix $(DERIVATIVE)-cross-,$(CROSS_CHANGES))

$(addprefix $(DERIVATIVE)-cross-,$(CROSS_CHANGES)): $(DERIVATIVE)-cross-%: $(DERIVATIVE)-src
	rm -rf $(DERIVATIVE_CROSS)/$*
	mkdir -p $(DERIVATIVE_CROSS)/$*
	cp -r $(DERIVATIVE_SRC)/rtl $(DERIVATIVE_CROSS)/$*/
	awk '/^diff /{keep = $$3 ~ /^a\/rtl\//} keep' $(CROSS_PATCH_$*) > $(DERIVATIVE_CROSS)/$*/rtl.patch
	$(PATCH_APPLY) $(CROSS_APPLY_$*) -d $(DERIVATIVE_CROSS)/$* < $(DERIVATIVE_CROSS)/$*/rtl.patch
	sed 's#"$(DERIVATIVE_SRC)/rtl/#"$(DERIVATIVE_CROSS)/$*/rtl/#' $(DERIVATIVE_SRC)/design.json \
	    > $(DERIVATIVE_CROSS)/$*/moved.json
	! grep -q '"$(DERIVATIVE_SRC)/rtl/' $(DERIVATIVE_CROSS)/$*/moved.json
	$(PYTHON) eco/respin_design.py $(DERIVATIVE_CROSS)/$*/moved.json $(DERIVATIVE_CROSS)/$*/design.json \
	    --copy $(DERIVATIVE_CROSS)/$* --folders rtl --runs "$(CROSS_TEST_$*)" --cases $(DERIVATIVE_SRC)/tests/cases
	printf 'include = "signoff/$(DERIVATIVE).limits.toml"\ndesign  = "%s"\n' $(DERIVATIVE_CROSS)/$*/design.json \
	    > $(DERIVATIVE_CROSS)/$*/$(DERIVATIVE)_cross.toml
	! $(SIGNOFF) run $(DERIVATIVE_CROSS)/$*/$(DERIVATIVE)_cross.toml --only bench \
	    --out build/signoff/$(DERIVATIVE)_cross_$* -j $(DERIVATIVE_THREADS) > $(DERIVATIVE_CROSS)/$*/signoff.log 2>&1
	grep -h -m 3 'BENCH FAIL .*pixel [0-9]* beat [01]: got' build/signoff/$(DERIVATIVE)_cross_$*/bench/run.*.log
	tail -1 $(DERIVATIVE_CROSS)/$*/signoff.log
