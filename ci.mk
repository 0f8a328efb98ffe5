# ---------------------------------------------------------------
# ci.mk : make test as steps side by side, with their times
# ---------------------------------------------------------------

# ===============================================================
# Pool
# ===============================================================
# Every step takes a number of cores from a pool of the machine's 15 and
# holds each of its tools to that many threads. Of the steps whose steps
# before them have passed, the first in the order below starts when its
# cores are free (.ci/step). Each step's start, end and duration go to
# build/ci/times.txt, and its output to build/ci/logs.
CI_CORES ?= 15
CI_BUILD := build/ci

# Tool thread counts of a step, from a shell variable
ci_threads = FLOW_THREADS=$(1) PARASITICS_THREADS=$(1) EQUIV_THREADS=$(1) BENCH_THREADS=$(1) DERIVATIVE_THREADS=$(1)

# The respin's bench and cross runs name no core count, and a sign-off
# run without one takes every core that it may run on. Each is held to
# three cores of its own, as many as its step takes from the pool.
ci_pinned = SIGNOFF="taskset -c $(1) $(SIGNOFF)"

# Sources that the step before made, which a step's make takes as made
CI_MADE := fitter3-src respin-src

# Step: name, part, cores, goals, steps before it. A pool smaller than
# the step's cores gives it the whole pool.
define ci_step
CI_STEPS += $(1)
.PHONY: ci-$(1)
ci-$(1): $(addprefix ci-,$(strip $(5)))
	@cores=$$$$(($(3) < $(CI_CORES) ? $(3) : $(CI_CORES))); \
	.ci/step $(1) $(words $(CI_STEPS)) $$$$cores $$(MAKE) -j 1 --no-print-directory \
	    $(foreach target,$(filter-out $(4),$(CI_MADE)),-o $(target)) $(call ci_threads,$$$$cores) \
	    PART=$(strip $(2)) $(strip $(4))
endef

# ===============================================================
# Steps
# ===============================================================
# Quick checks of both parts
$(eval $(call ci_step,lock,                      fitter,  2, lock))
$(eval $(call ci_step,model-check,               fitter,  1, model-check))
$(eval $(call ci_step,solver-bench,              fitter,  2, solver-bench))
$(eval $(call ci_step,xcheck,                    fitter,  2, xcheck))
$(eval $(call ci_step,equiv-rename-selftest,     fitter,  1, equiv-rename-selftest))

# The derivative's levels to GDS, the lane's setup ECO and sign-off
# extraction ahead of the top, then the checks of both levels. This is
# the longest path.
$(eval $(call ci_step,fitter3-src,               fitter,  1, fitter3-src))
$(eval $(call ci_step,fitter3-synth-lane,        fitter3, 1, synth-lane,          fitter3-src))
$(eval $(call ci_step,fitter3-synth-top,         fitter3, 1, synth-top,           fitter3-src))
$(eval $(call ci_step,fitter3-lane-finish,       fitter3, 4, lane-finish,         fitter3-synth-lane fitter3-synth-top))
$(eval $(call ci_step,fitter3-flow-lane,         fitter3, 4, flow-lane,           fitter3-lane-finish))
$(eval $(call ci_step,fitter3-lane-timing-views, fitter3, 6, lane-timing-views,   fitter3-flow-lane))
$(eval $(call ci_step,fitter3-flow-top,          fitter3, 4, flow-top,            fitter3-flow-lane fitter3-lane-timing-views))
$(eval $(call ci_step,fitter3-flat-timing,       fitter3, 6, flat-timing,         fitter3-flow-top))
$(eval $(call ci_step,fitter3-clock-skew,        fitter3, 2, clock-skew clock-skew-broken, fitter3-flat-timing))
$(eval $(call ci_step,fitter3-scan-sim-top,      fitter3, 1, scan-sim-top,        fitter3-flow-top fitter3-scan-cells))
$(eval $(call ci_step,fitter3-scan-sim-lane,     fitter3, 1, scan-sim-lane,       fitter3-flow-top fitter3-scan-cells))
$(eval $(call ci_step,fitter3-scan-sim-cut,      fitter3, 1, scan-sim-cut,        fitter3-flow-top fitter3-scan-cells))
$(eval $(call ci_step,fitter3-equiv-lane,        fitter3, 2, equiv-lane,          fitter3-flow-top))
$(eval $(call ci_step,fitter3-equiv-top,         fitter3, 2, equiv-top,           fitter3-flow-top))
$(eval $(call ci_step,fitter3-equiv-negative,    fitter3, 2, -o equiv-lane-reference equiv-negative, fitter3-equiv-lane))
$(eval $(call ci_step,fitter3-check-floorplan,   fitter3, 1, check-floorplan,     fitter3-flow-top))
$(eval $(call ci_step,fitter3-early-lane,        fitter3, 2, early-lane,          fitter3-check-floorplan))
$(eval $(call ci_step,fitter3-early-top,         fitter3, 2, early-top,           fitter3-check-floorplan))
$(eval $(call ci_step,fitter3-check-route,       fitter3, 1, check-route,         fitter3-flow-top))
$(eval $(call ci_step,fitter3-check-spares,      fitter3, 1, check-spares,        fitter3-check-floorplan))
$(eval $(call ci_step,fitter3-check-scan-tree,   fitter3, 1, check-scan-tree,     fitter3-flow-top))
$(eval $(call ci_step,fitter3-layout-figures,    fitter3, 1, layout-figures,      fitter3-flow-top))
$(eval $(call ci_step,fitter3-check-lane-master, fitter3, 1, check-lane-master,   fitter3-flow-top))
$(eval $(call ci_step,fitter3-xcheck,            fitter3, 2, xcheck,              fitter3-src))
$(eval $(call ci_step,fitter3-scan-cells,        fitter3, 1, $(PART_BUILD_fitter3)/flow/scan/cells.v, fitter3-src))

# The two-lane part's levels to GDS, its respin and the checks of both.
# The scan benches share the cell models, which a step of their own makes.
$(eval $(call ci_step,synth-lane,                fitter,  1, synth-lane))
$(eval $(call ci_step,synth-top,                 fitter,  1, synth-top))
$(eval $(call ci_step,lane-finish,               fitter,  3, lane-finish,         synth-lane synth-top))
$(eval $(call ci_step,flow-lane,                 fitter,  1, flow-lane,           lane-finish))
$(eval $(call ci_step,lane-timing-views,         fitter,  3, lane-timing-views,   lane-finish))
$(eval $(call ci_step,flow-top,                  fitter,  3, flow-top,            flow-lane))
$(eval $(call ci_step,respin,                    fitter,  2, respin,              flow-top))
$(eval $(call ci_step,eco-gates-selftest,        fitter,  1, eco-gates-selftest,  respin))
$(eval $(call ci_step,eco-gates-lane,            fitter,  1, eco-gates-lane,      respin))
$(eval $(call ci_step,eco-gates-top,             fitter,  1, eco-gates-top,       respin))
$(eval $(call ci_step,flat-timing,               fitter,  3, flat-timing,         flow-top lane-timing-views))
$(eval $(call ci_step,clock-skew,                fitter,  2, clock-skew clock-skew-broken, flat-timing))
$(eval $(call ci_step,scan-sim-top,              fitter,  1, scan-sim-top,        flow-top scan-cells))
$(eval $(call ci_step,scan-sim-lane,             fitter,  1, scan-sim-lane,       flow-top scan-cells))
$(eval $(call ci_step,scan-sim-cut,              fitter,  1, scan-sim-cut,        flow-top scan-cells))
$(eval $(call ci_step,equiv-lane,                fitter,  2, equiv-lane,          flow-top))
$(eval $(call ci_step,equiv-top,                 fitter,  2, equiv-top,           flow-top))
$(eval $(call ci_step,equiv-negative,            fitter,  2, -o equiv-lane-reference equiv-negative, equiv-lane))
$(eval $(call ci_step,check-floorplan,           fitter,  1, check-floorplan,     flow-top))
$(eval $(call ci_step,early-lane,                fitter,  2, early-lane,          check-floorplan))
$(eval $(call ci_step,early-top,                 fitter,  2, early-top,           check-floorplan lane-timing-views))
$(eval $(call ci_step,check-route,               fitter,  1, check-route,         flow-top))
$(eval $(call ci_step,check-spares,              fitter,  1, check-spares,        check-floorplan))
$(eval $(call ci_step,check-scan-tree,           fitter,  1, check-scan-tree,     flow-top))
$(eval $(call ci_step,layout-figures,            fitter,  1, layout-figures,      flow-top))
$(eval $(call ci_step,scan-cells,                fitter,  1, $(PART_BUILD_fitter)/flow/scan/cells.v))

# Mutants, benches, cross runs and coverage of both parts
$(eval $(call ci_step,mutants-fitter3,           fitter,  4, mutants-fitter3,     fitter3-src))
$(eval $(call ci_step,mutants-fitter,            fitter,  4, mutants-fitter))
$(eval $(call ci_step,mutants-fitter3_lane,      fitter,  4, mutants-fitter3_lane, fitter3-src))
$(eval $(call ci_step,mutants-fitter_lane,       fitter,  4, mutants-fitter_lane))
$(eval $(call ci_step,fitter3-bench,             fitter,  4, fitter3-bench,       fitter3-src))
$(eval $(call ci_step,fitter3-cross,             fitter,  3, fitter3-cross,       fitter3-src))
$(eval $(call ci_step,fitter3-coverage,          fitter,  4, fitter3-coverage,    fitter3-src))
$(eval $(call ci_step,bench,                     fitter,  4, bench))
$(eval $(call ci_step,respin-src,                fitter,  1, respin-src))
$(eval $(call ci_step,respin-bench,              fitter,  3, respin-bench $(call ci_pinned,0-2), respin-src))
$(eval $(call ci_step,respin-cross,              fitter,  3, respin-cross $(call ci_pinned,3-5)))
$(eval $(call ci_step,coverage,                  fitter,  4, coverage))

# ===============================================================
# Test commands
# ===============================================================
CI_DERIVATIVE_STEPS := $(filter fitter3-% mutants-fitter3%,$(CI_STEPS))

# Steps side by side: command, steps. The record and the log of each
# failed step are printed at the end, and the last line counts the steps.
define ci_run
rm -rf $(CI_BUILD); \
mkdir -p $(CI_BUILD)/logs $(CI_BUILD)/running $(CI_BUILD)/pool/waiting; \
echo $(CI_CORES) > $(CI_BUILD)/pool/free; \
echo 0 > $(CI_BUILD)/pool/released; \
start=$$(date +%s); \
printf '# make %s on %s cores, started %s\n%-30s %5s %8s %8s %7s %7s  %s\n' $(1) $(CI_CORES) \
    "$$(date -u -d @$$start '+%Y-%m-%d %H:%M:%S UTC')" step cores start end seconds cpu result > $(CI_BUILD)/times.txt; \
CI_START=$$start $(MAKE) -j --no-print-directory $(addprefix ci-,$(2)); \
status=$$?; \
echo; \
head -2 $(CI_BUILD)/times.txt; \
tail -n +3 $(CI_BUILD)/times.txt | sort -k3b,3V; \
for step in $$(awk '$$7 == "FAILED" {print $$1}' $(CI_BUILD)/times.txt); do \
    echo; \
    echo "=============== $(CI_BUILD)/logs/$$step.log"; \
    cat $(CI_BUILD)/logs/$$step.log; \
done; \
passed=$$(awk '$$7 == "passed"' $(CI_BUILD)/times.txt | wc -l); \
failed=$$(awk '$$7 == "FAILED"' $(CI_BUILD)/times.txt | wc -l); \
skipped=$$(awk '$$7 == "stopped"' $(CI_BUILD)/times.txt | wc -l); \
for step in $(2); do grep -q "^$$step " $(CI_BUILD)/times.txt || skipped=$$((skipped + 1)); done; \
echo; \
echo "$(1): $$passed passed, $$failed failed, $$skipped skipped"; \
exit $$status
endef

# The README's test command, and the derivative's steps alone
.PHONY: test fitter3-test
test:
	@$(call ci_run,test,$(CI_STEPS))

fitter3-test:
	@$(call ci_run,fitter3-test,$(CI_DERIVATIVE_STEPS))
