# ---------------------------------------------------------------
# Makefile : model, bench, layout and sign-off of the fitter
# ---------------------------------------------------------------
include flow/flow.mk
include flow/dft.mk
include eco/eco.mk
include flow/respin.mk
include flow/parasitics.mk
include flow/timing_eco.mk
include scripts/scripts.mk
include derivative/derivative.mk
include derivative/bench.mk
include flow/views.mk
include flow/power.mk
include ci.mk

PYTHON  ?= python3
SIGNOFF ?= signoff
CHECKS  := build/checks

# ===============================================================
# Continuous integration
# ===============================================================
# make test and make fitter3-test run their steps side by side (ci.mk)
.PHONY: lock
lock:
	$(SIGNOFF) validate signoff/fitter.toml
	$(SIGNOFF) validate signoff/fitter_lane.toml
	$(SIGNOFF) validate signoff/fitter3.toml
	$(SIGNOFF) validate signoff/fitter3_lane.toml

# ===============================================================
# Reference model and cases
# ===============================================================
.PHONY: model-check cases
model-check:
	$(PYTHON) model/fitter_model.py selftest
	$(PYTHON) model/make_cases.py --check
	$(PYTHON) model/solver_program.py --check

cases:
	$(PYTHON) model/make_cases.py

# ===============================================================
# Benches
# ===============================================================
SOLVER_BENCH := rtl/fitter_pkg.sv rtl/solver_program_pkg.sv rtl/fp32_leading_zeros.sv \
                rtl/fp32_fma.sv rtl/fp32_recip.sv rtl/fp32_max.sv rtl/solver_regfile.sv \
                rtl/solver_rom.sv rtl/solver_core.sv rtl/solver.sv rtl/clock_gate.sv \
                tb/models/sg13g2_slgcp_1.sv tb/solver_tb.sv

.PHONY: solver-bench
solver-bench:
	mkdir -p $(CHECKS)
	$(SIM_RUN) $(SOLVER_BENCH) --top solver_tb --seed 1 --threads 2 | tee $(CHECKS)/solver_bench.log
	tail -1 $(CHECKS)/solver_bench.log | grep -qx "BENCH PASS"

# Four-state run: no control output unknown after reset. The part's own
# bench instantiates its top, and its log stays in the part's build.
SRAM_MODELS := $(foreach sram,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_REF)/sg13g2_sram/verilog/$(sram).v)
XCHECKS     := $(patsubst $(PROJECT_ROOT)/%,%,$(PART_BUILD))/checks

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECKS)
	$(SIM_RUN) +define+FUNCTIONAL $(TOP_RTL) $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.sv $(call part_file,tb/reset_xcheck_tb.sv) \
	    --top reset_xcheck_tb --seed 1 --threads 2 | tee $(XCHECKS)/xcheck.log
	tail -1 $(XCHECKS)/xcheck.log | grep -qx "BENCH PASS"

# Sign-off runs of the benches, coverage and mutants take this many cores
BENCH_THREADS ?= 4

# Lock, design files and every bench run of both levels
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/fitter.toml --only lock,design,bench --out build/signoff/fitter.bench -j $(BENCH_THREADS)
	$(SIGNOFF) run signoff/fitter_lane.toml --only lock,design,bench --out build/signoff/fitter_lane.bench -j $(BENCH_THREADS)

# Line and branch coverage of both levels by every bench run
.PHONY: coverage
coverage:
	$(SIGNOFF) run signoff/fitter.toml --only coverage --out build/signoff/fitter.coverage -j $(BENCH_THREADS)
	$(SIGNOFF) run signoff/fitter_lane.toml --only coverage --out build/signoff/fitter_lane.coverage -j $(BENCH_THREADS)

# Mutants of both levels, caught by the top's bench, one level a target.
# Open misses stand in signoff/pending, which keeps the verdict open
# rather than failed.
.PHONY: mutants mutants-fitter mutants-fitter_lane
mutants: mutants-fitter mutants-fitter_lane

mutants-fitter mutants-fitter_lane: mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants --out build/signoff/$*.mutants -j $(BENCH_THREADS)

# ===============================================================
# Sign-off
# ===============================================================
# Both levels from the netlists to GDS, the sign-off command on each in
# turn, then the respin of both levels from the routed base and its own
# sign-off, and the project's own measurements across the hierarchy for
# both revisions. The top of each revision is signed off with the lane's
# timing views from the lane's own sign-off parasitics of each corner.
# Every step runs even when one before it fails, and the target fails at
# the end. Each sign-off run records its figures in runs/signoff.csv.
SIGNOFF_THREADS ?= 8
REVISION_STEPS  := flat-timing clock-report clock-skew clock-skew-broken ir-sum
SIGNOFF_STEPS   := layout-figures check-route check-spares check-scan-tree scan-sim xcheck equiv
RESPIN_STEPS    := eco-gates-lane eco-gates-top eco-gates-selftest xor-lane xor-top equiv-respin
VIEW_STEPS      := views check-views

signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(2)

.PHONY: signoff signoff-fitter signoff-fitter3
signoff:
	@status=0; \
	$(MAKE) signoff-fitter || status=1; \
	$(MAKE) signoff-fitter3 || status=1; \
	exit $$status

signoff-fitter:
	$(MAKE) flow-lane flow-top
	@status=0; \
	$(call signoff_run,fitter_lane,--record) || status=1; \
	$(MAKE) lane-timing-views REVISION=base || status=1; \
	$(call signoff_run,fitter,--record) || status=1; \
	$(MAKE) respin respin-synth || status=1; \
	$(call signoff_run,fitter_lane_respin,--record) || status=1; \
	$(MAKE) lane-timing-views REVISION=respin || status=1; \
	$(call signoff_run,fitter_respin,--record) || status=1; \
	$(foreach revision,base respin,$(foreach step,$(REVISION_STEPS) $(VIEW_STEPS),\
	    $(MAKE) $(step) REVISION=$(revision) || status=1;)) \
	$(foreach step,$(SIGNOFF_STEPS) $(RESPIN_STEPS) check-pin-order,$(MAKE) $(step) || status=1;) \
	exit $$status

# The derivative has one revision. Its top's flow runs the lane's sign-off
# extraction and writes the lane's timing views before its floorplan.
signoff-fitter3: fitter3-src
	$(MAKE) flow-lane flow-top PART=fitter3
	@status=0; \
	$(call signoff_run,fitter3_lane,--record) || status=1; \
	$(MAKE) lane-timing-views REVISION=base PART=fitter3 || status=1; \
	$(call signoff_run,fitter3,--record) || status=1; \
	$(foreach step,$(REVISION_STEPS) $(VIEW_STEPS) $(SIGNOFF_STEPS) check-pin-order check-lane-master,\
	    $(MAKE) $(step) PART=fitter3 || status=1;) \
	exit $$status

# Release bars on every level of both revisions and of the derivative,
# from the layouts that make signoff built. Each run keeps its report in a folder of its own.
.PHONY: release
release:
	@status=0; \
	$(foreach level,fitter_lane fitter fitter_lane_respin fitter_respin fitter3_lane fitter3,\
	    $(call signoff_run,$(level),--release --out build/signoff/$(level).release) || status=1;) \
	exit $$status
