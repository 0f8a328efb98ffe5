# ---------------------------------------------------------------
# eco.mk : patched sources, bench and synthesis of the respin
# ---------------------------------------------------------------

ECO_BUILD     := build/respin
RESPIN_SRC    := $(ECO_BUILD)/src
RESPIN_COPY   := rtl model tb tests designs
RESPIN_CHANGE := change1_weight_floor change2_clamp_flag
ECO_PATCH      = eco/$(1).patch

# No fuzz, so that a patch whose context has moved stops the copy rather
# than landing in the wrong place
PATCH_APPLY := patch -p1 -s --fuzz=0 --no-backup-if-mismatch

# ===============================================================
# Patched sources
# ===============================================================
# A copy of the frozen sources with both changes in turn, its reference
# model and regenerated cases checked, and design files that point into it.
# The bench reads the copy's cases through +cases.
.PHONY: respin-src
respin-src:
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r $(RESPIN_COPY) design.json $(RESPIN_SRC)/
	$(foreach change,$(RESPIN_CHANGE),$(PATCH_APPLY) -d $(RESPIN_SRC) < $(call ECO_PATCH,$(change)) &&) true
	$(foreach design,design.json $(wildcard designs/*.json),\
	    $(PYTHON) eco/respin_design.py $(RESPIN_SRC)/$(design) $(RESPIN_SRC)/$(design) --copy $(RESPIN_SRC) \
	    --folders $(RESPIN_COPY) --cases $(RESPIN_SRC)/tests/cases &&) true
	cd $(RESPIN_SRC) && $(PYTHON) model/fitter_model.py selftest
	cd $(RESPIN_SRC) && $(PYTHON) model/make_cases.py --check > make_cases.log || (tail -5 make_cases.log; false)
	tail -1 $(RESPIN_SRC)/make_cases.log

# ===============================================================
# Bench
# ===============================================================
# The patched bench on the patched RTL, every run of both levels
.PHONY: respin-bench
respin-bench: respin-src
	$(SIGNOFF) run signoff/fitter_respin.toml --only design,bench --out build/signoff/fitter_respin.bench
	$(SIGNOFF) run signoff/fitter_lane_respin.toml --only design,bench --out build/signoff/fitter_lane_respin.bench

# ===============================================================
# Cross runs
# ===============================================================
# The base bench and cases on the base RTL with one change alone. Each
# run must fail on a result beat, and the target fails if it passes or
# fails for another reason. The numeric run reaches the weight floor and
# the clamp run reaches bit 62.
RESPIN_CROSS    := $(ECO_BUILD)/cross
CROSS_RUN_change1_weight_floor := +test=numeric
CROSS_RUN_change2_clamp_flag   := +test=clamp
cross_out        = build/signoff/respin_cross_$(1)

.PHONY: respin-cross $(addprefix respin-cross-,$(RESPIN_CHANGE))
respin-cross: $(addprefix respin-cross-,$(RESPIN_CHANGE))

$(addprefix respin-cross-,$(RESPIN_CHANGE)): respin-cross-%:
	rm -rf $(RESPIN_CROSS)/$*
	mkdir -p $(RESPIN_CROSS)/$*
	cp -r rtl $(RESPIN_CROSS)/$*/
	awk '/^diff /{keep = $$3 ~ /^a\/rtl\//} keep' $(call ECO_PATCH,$*) > $(RESPIN_CROSS)/$*/rtl.patch
	$(PATCH_APPLY) -d $(RESPIN_CROSS)/$* < $(RESPIN_CROSS)/$*/rtl.patch
	$(PYTHON) eco/respin_design.py design.json $(RESPIN_CROSS)/$*/design.json --copy $(RESPIN_CROSS)/$* \
	    --folders rtl --runs "$(CROSS_RUN_$*)"
	printf 'include = "signoff/fitter.limits.toml"\ndesign  = "%s"\n' $(RESPIN_CROSS)/$*/design.json \
	    > $(RESPIN_CROSS)/$*/fitter_cross.toml
	! $(SIGNOFF) run $(RESPIN_CROSS)/$*/fitter_cross.toml --only bench --out $(call cross_out,$*) \
	    > $(RESPIN_CROSS)/$*/signoff.log 2>&1
	grep -h -m 3 'BENCH FAIL .*pixel [0-9]* beat [01]: got' $(call cross_out,$*)/bench/run.*.log
	tail -1 $(RESPIN_CROSS)/$*/signoff.log

# ===============================================================
# Synthesis
# ===============================================================
# Both levels of the patched RTL, for the equivalence proofs of the
# respin's layouts
RESPIN_SYNTH := $(ECO_BUILD)/synth
respin_files  = $(call design_files,$(RESPIN_SRC)/$(1))

.PHONY: respin-synth
respin-synth: respin-src
	mkdir -p $(RESPIN_SYNTH)/fitter_lane $(RESPIN_SYNTH)/fitter
	$(call synth_env,fitter_lane,$(RESPIN_SYNTH)/fitter_lane/fitter_lane.v,constraints/fitter_lane_flow.sdc,$(call respin_files,designs/fitter_lane.json),,) \
	    $(SYNTH_RUN) > $(RESPIN_SYNTH)/fitter_lane/synth.log 2>&1 || (tail -20 $(RESPIN_SYNTH)/fitter_lane/synth.log; false)
	$(call synth_env,fitter,$(RESPIN_SYNTH)/fitter/fitter.v,constraints/fitter_flow.sdc,$(call respin_files,design.json),LANES=$(LANES),fitter_lane) \
	    $(SYNTH_RUN) > $(RESPIN_SYNTH)/fitter/synth.log 2>&1 || (tail -20 $(RESPIN_SYNTH)/fitter/synth.log; false)
