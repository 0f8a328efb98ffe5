# ---------------------------------------------------------------
# derivative.mk : sources and bench of the three-lane derivative
# ---------------------------------------------------------------
# The derivative is the frozen sources with change 2's patch (the clamp
# flag in bit 62), at three lanes, with its own top and lane names. Both
# are made in a copy, as the respin's sources are, so that no unit is
# kept by hand twice. The patch's case files were written after change 1,
# which the derivative leaves out, so the patch is applied without them
# and the copy's model writes its cases again. The copy is made aside and
# only files whose content changed are replaced, so that an unchanged
# source starts no synthesis or layout again.
DERIVATIVE       := fitter3
DERIVATIVE_LANE  := fitter3_lane
DERIVATIVE_LANES := 3
DERIVATIVE_BUILD := build/$(DERIVATIVE)
DERIVATIVE_SRC   := $(DERIVATIVE_BUILD)/src
DERIVATIVE_NEW   := $(DERIVATIVE_BUILD)/src.new
DERIVATIVE_COPY  := rtl model tb tests designs
DERIVATIVE_PATCH := eco/change2_clamp_flag.patch

# Power recovery changes of the derivative alone, applied in name order to
# the derived copy, after the lane count and module names are set
DERIVATIVE_POWER := $(sort $(wildcard derivative/power/*.patch))

.PHONY: $(DERIVATIVE)-src
$(DERIVATIVE)-src:
	rm -rf $(DERIVATIVE_NEW)
	mkdir -p $(DERIVATIVE_NEW)
	cp -r $(DERIVATIVE_COPY) $(DERIVATIVE_NEW)/
	awk '/^diff /{keep = $$3 !~ /\.hex$$/} keep' $(DERIVATIVE_PATCH) > $(DERIVATIVE_BUILD)/change2.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(DERIVATIVE_NEW) < $(DERIVATIVE_BUILD)/change2.patch
	$(PYTHON) derivative/derive_sources.py --copy $(DERIVATIVE_NEW) --into $(DERIVATIVE_SRC) --lanes $(DERIVATIVE_LANES) \
	    --top $(DERIVATIVE) --lane $(DERIVATIVE_LANE) --folders $(DERIVATIVE_COPY)
	$(foreach change,$(DERIVATIVE_POWER),patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(DERIVATIVE_NEW) < $(change) &&) true
	cd $(DERIVATIVE_NEW) && $(PYTHON) model/fitter_model.py selftest
	cd $(DERIVATIVE_NEW) && $(PYTHON) model/make_cases.py > make_cases_write.log || (tail -5 make_cases_write.log; false)
	cd $(DERIVATIVE_NEW) && $(PYTHON) model/make_cases.py --check > make_cases.log || (tail -5 make_cases.log; false)
	tail -1 $(DERIVATIVE_NEW)/make_cases.log
	mkdir -p $(DERIVATIVE_SRC)
	rsync -rc --delete $(DERIVATIVE_NEW)/ $(DERIVATIVE_SRC)/
	rm -rf $(DERIVATIVE_NEW)
