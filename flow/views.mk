# ---------------------------------------------------------------
# views.mk : hand-off views of the fitter by revision
# ---------------------------------------------------------------
REVISION     ?= base
VIEWS_DIR    ?= $(PROJECT_ROOT)/build/views/$(REVISION)
VIEW_THREADS ?= 1
VIEW_CORNERS := slow typ fast
STA          ?= sta

# ===============================================================
# Inputs
# ===============================================================
VIEW_TOP_RESULTS  ?= $(FLOW_BUILD)/fitter/results/ihp-sg13g2/fitter/$(REVISION)
VIEW_LANE_RESULTS ?= $(FLOW_BUILD)/fitter_lane/results/ihp-sg13g2/fitter_lane/$(REVISION)

VIEW_TOP_ODB      ?= $(VIEW_TOP_RESULTS)/6_final.odb
VIEW_TOP_DEF      ?= $(VIEW_TOP_RESULTS)/6_final.def
VIEW_TOP_GDS      ?= $(VIEW_TOP_RESULTS)/6_final.gds
VIEW_TOP_NETLIST  ?= $(VIEW_TOP_RESULTS)/6_final.v
VIEW_LANE_ODB     ?= $(VIEW_LANE_RESULTS)/6_final.odb
VIEW_LANE_GDS     ?= $(VIEW_LANE_RESULTS)/6_final.gds
VIEW_LANE_NETLIST ?= $(VIEW_LANE_RESULTS)/6_final.v

# Timing views of the lane, one a corner, which enter the top's. The base
# takes those that the top was laid out with, and another revision writes
# its own lane's below.
VIEW_LANE_SDC     ?= constraints/fitter_lane_flow.sdc
VIEW_LANE_LIB_DIR ?= $(if $(filter base,$(REVISION)),$(LANE_VIEW_DIR),$(VIEWS_DIR)/work/lane)
view_lane_lib      = $(VIEW_LANE_LIB_DIR)/fitter_lane_$(1).lib

VIEW_SRAM_GDS ?= $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)

VIEW_SDC_func  ?= constraints/fitter.sdc
VIEW_SDC_shift ?= constraints/fitter_shift.sdc

# Sign-off's parasitics of each level, where its run is newer than the
# routed database
VIEW_SIGNOFF_fitter      ?= $(SIGNOFF_BUILD)/fitter$(if $(filter base,$(REVISION)),,_$(REVISION))
VIEW_SIGNOFF_fitter_lane ?= $(SIGNOFF_BUILD)/fitter_lane$(if $(filter base,$(REVISION)),,_$(REVISION))

# Antenna data of the abstract's pins, added from the routed database
# The AXI4-Lite byte address bits 1:0 reach no gate, as the interface
# ignores them.
PIN_ANTENNAS     ?= flow/common/pin_antennas.tcl
VIEW_UNLOADED    := s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]
pin_antennas_run ?= ANTENNA_LEVEL=$(1) ANTENNA_ODB=$(2) ANTENNA_LEF=$(3) ANTENNA_UNLOADED="$(VIEW_UNLOADED)" \
                    $(PNR_RUN) $(PIN_ANTENNAS)

# ===============================================================
# Staleness
# ===============================================================
# Layout results are read here and never made, so that the views start
# no layout. A view is made again once any of its inputs is newer, and a
# missing input fails the view's recipe.
view_stale = $(if $(strip $(foreach input,$(2),$(shell test -e $(1) -a ! $(input) -nt $(1) || echo stale))),FORCE)

.PHONY: FORCE
FORCE:

# Logs and the extraction stay in a folder of their own beside the views
VIEW_WORK := $(VIEWS_DIR)/work
view_run   = mkdir -p $(VIEW_WORK) && $(1) > $(VIEW_WORK)/$(notdir $(2)).log 2>&1 \
             || (tail -20 $(VIEW_WORK)/$(notdir $(2)).log; false)

# ===============================================================
# Parasitics
# ===============================================================
# Each corner takes sign-off's SPEF of that corner if there is one newer
# than the database. Otherwise the level is extracted once with the
# platform's rules, whose single model gives nominal RC, and that SPEF
# stands for every corner.
view_odb_fitter      = $(VIEW_TOP_ODB)
view_odb_fitter_lane = $(VIEW_LANE_ODB)

view_signoff_spef = $(VIEW_SIGNOFF_$(1))/parasitics/$(CELL_CORNER_$(2)).spef
view_has_signoff  = $(shell test -s $(call view_signoff_spef,$(1),$(2)) \
                        -a $(call view_signoff_spef,$(1),$(2)) -nt $(view_odb_$(1)) && echo yes)
view_spef_input   = $(if $(call view_has_signoff,$(1),$(2)),$(call view_signoff_spef,$(1),$(2)),$(VIEW_WORK)/extracted_$(1).spef)

define view_extract
$(VIEW_WORK)/extracted_$(1).spef: $(call view_stale,$(VIEW_WORK)/extracted_$(1).spef,$(view_odb_$(1))) \
                                  flow/views/extract_spef.tcl
	mkdir -p $$(@D)
	$$(call view_run,VIEW_ODB=$(view_odb_$(1)) VIEW_SPEF=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) -threads 2 flow/views/extract_spef.tcl,$$@)
endef
$(eval $(call view_extract,fitter))
$(eval $(call view_extract,fitter_lane))

# Each SPEF records its source beside it, and is copied again when the
# source changes from the one to the other
view_spef_note = $(VIEW_WORK)/$(1)_$(2).spef.source
view_moved     = $(if $(filter-out $(shell cat $(call view_spef_note,$(1),$(2)) 2>/dev/null),\
                     $(call view_spef_input,$(1),$(2))),FORCE)

define view_spef
$(VIEWS_DIR)/$(1)_$(2).spef: $(call view_stale,$(VIEWS_DIR)/$(1)_$(2).spef,$(call view_spef_input,$(1),$(2))) \
                             $(call view_moved,$(1),$(2)) $(filter $(VIEWS_DIR)/%,$(call view_spef_input,$(1),$(2)))
	mkdir -p $$(@D) $(VIEW_WORK)
	cp $(call view_spef_input,$(1),$(2)) $$@
	echo "$(call view_spef_input,$(1),$(2)) ($(if $(call view_has_signoff,$(1),$(2)),sign-off parasitics at\
	    $(CELL_CORNER_$(2)),router extraction at nominal RC for every corner))" > $(call view_spef_note,$(1),$(2))
endef
$(foreach level,fitter fitter_lane,$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(level),$(corner)))))

# ===============================================================
# Timing views
# ===============================================================
# The lane's of a revision other than the base, from the lane's SPEF of
# each corner and the constraints that the lane's layout was made with
define view_lane_lib_rule
$(VIEW_WORK)/lane/fitter_lane_$(1).lib: $(call view_stale,$(VIEW_WORK)/lane/fitter_lane_$(1).lib,$(VIEW_LANE_ODB)) \
                                        $(VIEWS_DIR)/fitter_lane_$(1).spef $(VIEW_LANE_SDC) flow/views/write_lib.tcl
	mkdir -p $$(@D)
	$$(call view_run,VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1))" \
	    VIEW_ODB=$(VIEW_LANE_ODB) VIEW_SDC=$(VIEW_LANE_SDC) VIEW_SPEF=$(VIEWS_DIR)/fitter_lane_$(1).spef \
	    VIEW_LIBRARY=fitter_lane_$(1) VIEW_LIB=$$@ VIEW_WORK=$(VIEW_WORK) $(PNR_RUN) -threads $(VIEW_THREADS) flow/views/write_lib.tcl,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lane_lib_rule,$(corner))))

# The top's from the functional mode's constraints, one corner a session
define view_lib
$(VIEWS_DIR)/fitter_$(1).lib: $(call view_stale,$(VIEWS_DIR)/fitter_$(1).lib,$(VIEW_TOP_ODB) $(call view_lane_lib,$(1))) \
                              $(filter $(VIEW_WORK)/%,$(call view_lane_lib,$(1))) \
                              $(VIEWS_DIR)/fitter_$(1).spef $(VIEW_SDC_func) flow/views/write_lib.tcl
	mkdir -p $$(@D)
	$$(call view_run,VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1)) $(call view_lane_lib,$(1))" \
	    VIEW_ODB=$(VIEW_TOP_ODB) VIEW_SDC=$(VIEW_SDC_func) VIEW_SPEF=$(VIEWS_DIR)/fitter_$(1).spef \
	    VIEW_LIBRARY=fitter_$(1) VIEW_LIB=$$@ VIEW_WORK=$(VIEW_WORK) $(PNR_RUN) -threads $(VIEW_THREADS) flow/views/write_lib.tcl,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib,$(corner))))

# ===============================================================
# Abstract
# ===============================================================
$(VIEWS_DIR)/fitter.lef: $(call view_stale,$(VIEWS_DIR)/fitter.lef,$(VIEW_TOP_ODB)) flow/views/write_abstract.tcl \
                         $(wildcard $(PIN_ANTENNAS))
	mkdir -p $(@D)
	$(call view_run,VIEW_ODB=$(VIEW_TOP_ODB) VIEW_LEF=$@ $(PNR_RUN) flow/views/write_abstract.tcl,$@)
ifneq ($(wildcard $(PIN_ANTENNAS)),)
	$(call view_run,$(call pin_antennas_run,fitter,$(VIEW_TOP_ODB),$@),$@.antennas)
else
	@echo "views: $(PIN_ANTENNAS) is not in the tree, so $@ holds only the router's own antenna data"
endif

# ===============================================================
# GDS, netlists and constraints
# ===============================================================
$(VIEWS_DIR)/fitter.gds: $(call view_stale,$(VIEWS_DIR)/fitter.gds,$(VIEW_TOP_GDS) $(VIEW_LANE_GDS)) \
                         $(VIEW_SRAM_GDS) flow/views/merge_gds.py
	mkdir -p $(@D)
	$(call view_run,$(PYTHON) flow/views/merge_gds.py --top fitter --base $(VIEW_TOP_GDS) \
	    --add $(VIEW_LANE_GDS) $(VIEW_SRAM_GDS) --output $@,$@)
	tail -1 $(VIEW_WORK)/fitter.gds.log

$(VIEWS_DIR)/fitter.v: $(call view_stale,$(VIEWS_DIR)/fitter.v,$(VIEW_TOP_NETLIST))
	mkdir -p $(@D)
	cp $(VIEW_TOP_NETLIST) $@

$(VIEWS_DIR)/fitter_lane.v: $(call view_stale,$(VIEWS_DIR)/fitter_lane.v,$(VIEW_LANE_NETLIST))
	mkdir -p $(@D)
	cp $(VIEW_LANE_NETLIST) $@

define view_sdc
$(VIEWS_DIR)/fitter_$(1).sdc: $(VIEW_SDC_$(1))
	mkdir -p $$(@D)
	cp $(VIEW_SDC_$(1)) $$@
endef
$(foreach mode,func shift,$(eval $(call view_sdc,$(mode))))

# ===============================================================
# All views
# ===============================================================
VIEW_FILES := fitter.gds fitter.lef fitter.v fitter_lane.v fitter_func.sdc fitter_shift.sdc \
              $(foreach corner,$(VIEW_CORNERS),fitter_$(corner).lib fitter_$(corner).spef fitter_lane_$(corner).spef)
VIEWS      := $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# The manifest says where each SPEF came from
$(VIEWS_DIR)/manifest.txt: $(VIEWS)
	( echo "revision $(REVISION), views of the fitter"; \
	  $(foreach level,fitter fitter_lane,$(foreach corner,$(VIEW_CORNERS),\
	      echo "$(level)_$(corner).spef: from $$(cat $(call view_spef_note,$(level),$(corner)))";)) \
	  echo "fitter_CORNER.lib: with the lane's timing views from $(VIEW_LANE_LIB_DIR)"; \
	  echo "fitter.lef: antenna data $(if $(wildcard $(PIN_ANTENNAS)),from $(PIN_ANTENNAS),as written by the router only)"; \
	  cd $(VIEWS_DIR) && ls -l $(VIEW_FILES) ) > $@
	cat $@

.PHONY: views
views: $(VIEWS_DIR)/manifest.txt

# ===============================================================
# Checks
# ===============================================================
# The abstract read by the router, each timing view by the timer, and
# every view held to the routed DEF. Every check runs before the target
# fails on any of them. An error line in a tool's log fails it too.
view_checked = $(1) > $(VIEW_WORK)/$(2).log 2>&1; code=$$?; cat $(VIEW_WORK)/$(2).log | grep "^$(3):"; \
               test $$code -eq 0 && ! grep -qi "^\[\?error" $(VIEW_WORK)/$(2).log && \
               grep -q "^$(3): PASS" $(VIEW_WORK)/$(2).log || status=1;

view_check_files = --top fitter --def $(VIEW_TOP_DEF) --lef $(VIEWS_DIR)/fitter.lef \
                   --lib $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fitter_$(corner).lib) \
                   --gds $(VIEWS_DIR)/fitter.gds --kit-gds $(VIEW_SRAM_GDS) \
                   --source fitter_lane=$(VIEW_LANE_GDS) $(foreach sram,$(SRAMS),$(sram)=$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)

.PHONY: check-views
check-views: views
	@mkdir -p $(VIEW_WORK); status=0; \
	$(call view_checked,VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS_DIR)/fitter.lef VIEW_CELL=fitter \
	    $(PNR_RUN) flow/views/read_lef.tcl,read_lef,read_lef) \
	$(foreach corner,$(VIEW_CORNERS),\
	    $(call view_checked,VIEW_LIB=$(VIEWS_DIR)/fitter_$(corner).lib VIEW_CELL=fitter \
	        $(STA) -no_init -exit flow/views/read_lib.tcl,read_lib_$(corner),read_lib)) \
	$(call view_checked,$(PYTHON) flow/views/check_views.py $(view_check_files),check_views,check_views) \
	exit $$status

# Broken copies of the views, each of which the checks must fail: a
# lane without shapes merged over the real one, a timing view with a
# port renamed, an abstract without gate areas, and an abstract and a
# timing view cut short
VIEW_BROKEN := $(VIEW_WORK)/broken
view_failed  = ! $(PYTHON) flow/views/check_views.py --top fitter --def $(VIEW_TOP_DEF) $(1) > $(VIEW_BROKEN)/$(2).log 2>&1; \
               grep "^check_views: FAIL" $(VIEW_BROKEN)/$(2).log; grep -q "^check_views: FAIL.*$(3)" $(VIEW_BROKEN)/$(2).log

.PHONY: check-views-broken
check-views-broken: views
	mkdir -p $(VIEW_BROKEN)
	$(PYTHON) -c 'import klayout.db as db; layout = db.Layout(); layout.create_cell("fitter_lane"); \
	    layout.write("$(VIEW_BROKEN)/empty_lane.gds")'
	$(PYTHON) flow/views/merge_gds.py --top fitter --base $(VIEWS_DIR)/fitter.gds --add $(VIEW_BROKEN)/empty_lane.gds \
	    --output $(VIEW_BROKEN)/fitter.gds
	$(call view_failed,--gds $(VIEW_BROKEN)/fitter.gds --kit-gds $(VIEW_SRAM_GDS) \
	    --source fitter_lane=$(VIEW_LANE_GDS),gds,fitter_lane against)
	sed 's/pin("res_tlast")/pin("res_tlost")/' $(VIEWS_DIR)/fitter_slow.lib > $(VIEW_BROKEN)/fitter_slow.lib
	$(call view_failed,--lib $(VIEW_BROKEN)/fitter_slow.lib,lib,missing res_tlast)
	grep -v ANTENNAGATEAREA $(VIEWS_DIR)/fitter.lef > $(VIEW_BROKEN)/fitter.lef
	$(call view_failed,--lef $(VIEW_BROKEN)/fitter.lef,lef,none on axil_clk)

	head -n 3000 $(VIEWS_DIR)/fitter.lef > $(VIEW_BROKEN)/cut.lef
	! VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEW_BROKEN)/cut.lef VIEW_CELL=fitter \
	    $(PNR_RUN) flow/views/read_lef.tcl > $(VIEW_BROKEN)/read_lef.log 2>&1
	grep "^read_lef: FAIL" $(VIEW_BROKEN)/read_lef.log
	head -c 600000 $(VIEWS_DIR)/fitter_slow.lib > $(VIEW_BROKEN)/cut.lib
	! VIEW_LIB=$(VIEW_BROKEN)/cut.lib VIEW_CELL=fitter $(STA) -no_init -exit flow/views/read_lib.tcl \
	    > $(VIEW_BROKEN)/read_lib.log 2>&1
	grep "^read_lib: FAIL" $(VIEW_BROKEN)/read_lib.log

# ===============================================================
# Pin order
# ===============================================================
# The committed pin order of the routed top, regenerated by pin-order.
# check-pin-order fails when the committed file no longer matches the
# routed DEF.
PIN_ORDER       ?= doc/fitter_pin_order.csv
PIN_ORDER_FRESH := $(VIEW_WORK)/fitter_pin_order.csv

.PHONY: pin-order check-pin-order
pin-order:
	$(PYTHON) scripts/pin_order.py --def $(VIEW_TOP_DEF) --output $(PIN_ORDER)

check-pin-order:
	mkdir -p $(VIEW_WORK)
	$(PYTHON) scripts/pin_order.py --def $(VIEW_TOP_DEF) --output $(PIN_ORDER_FRESH)
	diff $(PIN_ORDER) $(PIN_ORDER_FRESH) > $(VIEW_WORK)/pin_order.diff || \
	    (head -20 $(VIEW_WORK)/pin_order.diff; echo "check-pin-order: FAIL $(PIN_ORDER) differs from the routed DEF"; false)
	@echo "check-pin-order: PASS $(PIN_ORDER) matches the routed DEF"
