# ---------------------------------------------------------------
# views.mk : hand-off views of the fitter by revision
# ---------------------------------------------------------------
REVISION     ?= base
VIEWS_DIR    ?= $(PART_BUILD)/views/$(REVISION)
VIEW_THREADS ?= 1
VIEW_CORNERS := slow typ fast
STA          ?= sta

# ===============================================================
# Inputs
# ===============================================================
# Layout results are read here and never made, so that the views start
# no layout. Each rule lists the checksums of what it reads, so that a
# view is made again when an input's content changes, and a missing
# input fails by name.
VIEW_TOP_ODB      ?= $(call revision_file,$(TOP_NAME),$(REVISION),6_final.odb)
VIEW_TOP_DEF      ?= $(call revision_file,$(TOP_NAME),$(REVISION),6_final.def)
VIEW_TOP_GDS      ?= $(call revision_file,$(TOP_NAME),$(REVISION),6_final.gds)
VIEW_TOP_NETLIST  ?= $(call revision_file,$(TOP_NAME),$(REVISION),6_final.v)
VIEW_LANE_ODB     ?= $(call revision_file,$(LANE_NAME),$(REVISION),6_final.odb)
VIEW_LANE_GDS     ?= $(call revision_file,$(LANE_NAME),$(REVISION),6_final.gds)
VIEW_LANE_NETLIST ?= $(call revision_file,$(LANE_NAME),$(REVISION),6_final.v)
VIEW_SRAM_GDS     ?= $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)

VIEW_LANE_SDC  ?= constraints/fitter_lane_flow.sdc
VIEW_SDC_func  ?= constraints/fitter.sdc
VIEW_SDC_shift ?= constraints/fitter_shift.sdc

# Logs stay in a folder of their own beside the views
VIEW_WORK := $(VIEWS_DIR)/work
view_run   = mkdir -p $(VIEW_WORK) && $(1) > $(VIEW_WORK)/$(notdir $(2)).log 2>&1 \
             || (tail -20 $(VIEW_WORK)/$(notdir $(2)).log; false)

# ===============================================================
# Parasitics
# ===============================================================
# Each level's SPEF of a corner is the sign-off extraction of that corner
# (parasitics.mk)
define view_spef
$(VIEWS_DIR)/$(1)_$(2).spef: $(call parasitics_record,$(1),$(REVISION))
	mkdir -p $$(@D)
	cp $(call parasitics_spef,$(1),$(REVISION),$(2)) $$@
endef
$(foreach level,$(TOP_NAME) $(LANE_NAME),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(level),$(corner)))))

# ===============================================================
# Lane timing views
# ===============================================================
# One corner a session, from the lane's sign-off SPEF of that corner and
# the constraints that the lane was laid out with. The top's sign-off
# configurations and the top's timing views read these.
LANE_TIMING_DIR := $(VIEWS_DIR)/lane
lane_timing_lib  = $(LANE_TIMING_DIR)/$(LANE_NAME)_$(1).lib

define lane_timing_rule
$(call lane_timing_lib,$(1)): $(VIEWS_DIR)/$(LANE_NAME)_$(1).spef \
                              $(call sums,$(VIEW_LANE_ODB) $(VIEW_LANE_SDC) flow/views/write_lib.tcl)
	mkdir -p $$(@D)
	$$(call view_run,VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1))" \
	    VIEW_ODB=$(VIEW_LANE_ODB) VIEW_SDC=$(VIEW_LANE_SDC) VIEW_SPEF=$(VIEWS_DIR)/$(LANE_NAME)_$(1).spef \
	    VIEW_LIBRARY=$(LANE_NAME)_$(1) VIEW_LIB=$$@ VIEW_WORK=$(VIEW_WORK) \
	    $(PNR_RUN) -threads $(VIEW_THREADS) flow/views/write_lib.tcl,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call lane_timing_rule,$(corner))))

.PHONY: lane-timing-views
lane-timing-views: $(foreach corner,$(VIEW_CORNERS),$(call lane_timing_lib,$(corner)))

# ===============================================================
# Top timing views
# ===============================================================
# From the functional mode's constraints, one corner a session, with the
# lane's timing view of the same corner
define top_timing_rule
$(VIEWS_DIR)/$(TOP_NAME)_$(1).lib: $(VIEWS_DIR)/$(TOP_NAME)_$(1).spef $(call lane_timing_lib,$(1)) \
                              $(call sums,$(VIEW_TOP_ODB) $(VIEW_SDC_func) flow/views/write_lib.tcl)
	mkdir -p $$(@D)
	$$(call view_run,VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1)) $(call lane_timing_lib,$(1))" \
	    VIEW_ODB=$(VIEW_TOP_ODB) VIEW_SDC=$(VIEW_SDC_func) VIEW_SPEF=$(VIEWS_DIR)/$(TOP_NAME)_$(1).spef \
	    VIEW_LIBRARY=$(TOP_NAME)_$(1) VIEW_LIB=$$@ VIEW_WORK=$(VIEW_WORK) \
	    $(PNR_RUN) -threads $(VIEW_THREADS) flow/views/write_lib.tcl,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_timing_rule,$(corner))))

# ===============================================================
# Abstract
# ===============================================================
# The LEF editing of flow/common/write_abstract.tcl, with the supply
# straps added as pins, then the antenna data of each pin. The AXI4-Lite
# byte address bits 1:0 reach no gate, as the interface ignores them.
VIEW_UNLOADED := s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]

$(VIEWS_DIR)/$(TOP_NAME).lef: $(call sums,$(VIEW_TOP_ODB) flow/common/write_abstract.tcl flow/common/pin_antennas.tcl)
	mkdir -p $(@D)
	$(call view_run,ABSTRACT_ODB=$(VIEW_TOP_ODB) ABSTRACT_LEF=$@ ABSTRACT_STRAP_PINS=1 \
	    $(PNR_RUN) flow/common/write_abstract.tcl,$@)
	$(call view_run,ANTENNA_LEVEL=$(TOP_NAME) ANTENNA_ODB=$(VIEW_TOP_ODB) ANTENNA_LEF=$@ \
	    ANTENNA_UNLOADED="$(VIEW_UNLOADED)" $(PNR_RUN) flow/common/pin_antennas.tcl,$@.antennas)

# ===============================================================
# GDS
# ===============================================================
$(VIEWS_DIR)/$(TOP_NAME).gds: $(call sums,$(VIEW_TOP_GDS) $(VIEW_LANE_GDS) $(VIEW_SRAM_GDS) flow/views/merge_gds.py)
	mkdir -p $(@D)
	$(call view_run,$(PYTHON) flow/views/merge_gds.py --top $(TOP_NAME) --base $(VIEW_TOP_GDS) \
	    --add $(VIEW_LANE_GDS) $(VIEW_SRAM_GDS) --output $@,$@)
	tail -1 $(VIEW_WORK)/$(TOP_NAME).gds.log

# ===============================================================
# Netlists and constraints
# ===============================================================
$(VIEWS_DIR)/$(TOP_NAME).v: $(call sums,$(VIEW_TOP_NETLIST))
	mkdir -p $(@D)
	cp $(VIEW_TOP_NETLIST) $@

$(VIEWS_DIR)/$(LANE_NAME).v: $(call sums,$(VIEW_LANE_NETLIST))
	mkdir -p $(@D)
	cp $(VIEW_LANE_NETLIST) $@

define view_sdc
$(VIEWS_DIR)/$(TOP_NAME)_$(1).sdc: $(call sums,$(VIEW_SDC_$(1)))
	mkdir -p $$(@D)
	cp $(VIEW_SDC_$(1)) $$@
endef
$(foreach mode,func shift,$(eval $(call view_sdc,$(mode))))

# ===============================================================
# All views
# ===============================================================
VIEW_FILES := $(TOP_NAME).gds $(TOP_NAME).lef $(TOP_NAME).v $(LANE_NAME).v $(TOP_NAME)_func.sdc $(TOP_NAME)_shift.sdc \
              $(foreach corner,$(VIEW_CORNERS),$(TOP_NAME)_$(corner).lib $(TOP_NAME)_$(corner).spef $(LANE_NAME)_$(corner).spef)
VIEWS      := $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# The manifest says where each view came from
$(VIEWS_DIR)/manifest.txt: $(VIEWS)
	( echo "revision $(REVISION), views of the $(TOP_NAME)"; \
	  $(foreach level,$(TOP_NAME) $(LANE_NAME),\
	      echo "$(level)_CORNER.spef: sign-off extraction of each corner from $(call parasitics_dir,$(level),$(REVISION))";) \
	  echo "$(TOP_NAME)_CORNER.lib: with the lane's timing views of each corner from $(LANE_TIMING_DIR)"; \
	  echo "$(TOP_NAME).lef: antenna data from flow/common/pin_antennas.tcl"; \
	  cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES) ) > $@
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

view_check_files = --top $(TOP_NAME) --def $(VIEW_TOP_DEF) --lef $(VIEWS_DIR)/$(TOP_NAME).lef \
                   --lib $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP_NAME)_$(corner).lib) \
                   --gds $(VIEWS_DIR)/$(TOP_NAME).gds --kit-gds $(VIEW_SRAM_GDS) \
                   --source $(LANE_NAME)=$(VIEW_LANE_GDS) $(foreach sram,$(SRAMS),$(sram)=$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)

.PHONY: check-views
check-views: views
	@mkdir -p $(VIEW_WORK); status=0; \
	$(call view_checked,VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS_DIR)/$(TOP_NAME).lef VIEW_CELL=$(TOP_NAME) \
	    $(PNR_RUN) flow/views/read_lef.tcl,read_lef,read_lef) \
	$(foreach corner,$(VIEW_CORNERS),\
	    $(call view_checked,VIEW_LIB=$(VIEWS_DIR)/$(TOP_NAME)_$(corner).lib VIEW_CELL=$(TOP_NAME) \
	        $(STA) -no_init -exit flow/views/read_lib.tcl,read_lib_$(corner),read_lib)) \
	$(call view_checked,$(PYTHON) flow/views/check_views.py $(view_check_files),check_views,check_views) \
	exit $$status

# Broken copies of the views, each of which the checks must fail: a
# lane without shapes merged over the real one, a timing view with a
# port renamed, an abstract without gate areas, and an abstract and a
# timing view cut short
VIEW_BROKEN := $(VIEW_WORK)/broken
view_failed  = ! $(PYTHON) flow/views/check_views.py --top $(TOP_NAME) --def $(VIEW_TOP_DEF) $(1) > $(VIEW_BROKEN)/$(2).log 2>&1; \
               grep "^check_views: FAIL" $(VIEW_BROKEN)/$(2).log; grep -q "^check_views: FAIL.*$(3)" $(VIEW_BROKEN)/$(2).log

.PHONY: check-views-broken
check-views-broken: views
	mkdir -p $(VIEW_BROKEN)
	$(PYTHON) -c 'import klayout.db as db; layout = db.Layout(); layout.create_cell("$(LANE_NAME)"); \
	    layout.write("$(VIEW_BROKEN)/empty_lane.gds")'
	$(PYTHON) flow/views/merge_gds.py --top $(TOP_NAME) --base $(VIEWS_DIR)/$(TOP_NAME).gds --add $(VIEW_BROKEN)/empty_lane.gds \
	    --output $(VIEW_BROKEN)/$(TOP_NAME).gds
	$(call view_failed,--gds $(VIEW_BROKEN)/$(TOP_NAME).gds --kit-gds $(VIEW_SRAM_GDS) \
	    --source $(LANE_NAME)=$(VIEW_LANE_GDS),gds,$(LANE_NAME) against)
	sed 's/pin("res_tlast")/pin("res_tlost")/' $(VIEWS_DIR)/$(TOP_NAME)_slow.lib > $(VIEW_BROKEN)/$(TOP_NAME)_slow.lib
	$(call view_failed,--lib $(VIEW_BROKEN)/$(TOP_NAME)_slow.lib,lib,missing res_tlast)
	grep -v ANTENNAGATEAREA $(VIEWS_DIR)/$(TOP_NAME).lef > $(VIEW_BROKEN)/$(TOP_NAME).lef
	$(call view_failed,--lef $(VIEW_BROKEN)/$(TOP_NAME).lef,lef,none on axil_clk)

	head -n 3000 $(VIEWS_DIR)/$(TOP_NAME).lef > $(VIEW_BROKEN)/cut.lef
	! VIEW_TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEW_BROKEN)/cut.lef VIEW_CELL=$(TOP_NAME) \
	    $(PNR_RUN) flow/views/read_lef.tcl > $(VIEW_BROKEN)/read_lef.log 2>&1
	grep "^read_lef: FAIL" $(VIEW_BROKEN)/read_lef.log
	head -c 600000 $(VIEWS_DIR)/$(TOP_NAME)_slow.lib > $(VIEW_BROKEN)/cut.lib
	! VIEW_LIB=$(VIEW_BROKEN)/cut.lib VIEW_CELL=$(TOP_NAME) $(STA) -no_init -exit flow/views/read_lib.tcl \
	    > $(VIEW_BROKEN)/read_lib.log 2>&1
	grep "^read_lib: FAIL" $(VIEW_BROKEN)/read_lib.log

# ===============================================================
# Pin order
# ===============================================================
# The committed pin order of the routed top, regenerated by pin-order.
# check-pin-order fails when the committed file no longer matches the
# routed DEF.
PIN_ORDER       ?= doc/$(TOP_NAME)_pin_order.csv
PIN_ORDER_FRESH := $(VIEW_WORK)/$(TOP_NAME)_pin_order.csv

.PHONY: pin-order check-pin-order
pin-order:
	$(PYTHON) scripts/pin_order.py --def $(VIEW_TOP_DEF) --output $(PIN_ORDER)

check-pin-order:
	mkdir -p $(VIEW_WORK)
	$(PYTHON) scripts/pin_order.py --def $(VIEW_TOP_DEF) --output $(PIN_ORDER_FRESH)
	diff $(PIN_ORDER) $(PIN_ORDER_FRESH) > $(VIEW_WORK)/pin_order.diff || \
	    (head -20 $(VIEW_WORK)/pin_order.diff; echo "check-pin-order: FAIL $(PIN_ORDER) differs from the routed DEF"; false)
	@echo "check-pin-order: PASS $(PIN_ORDER) matches the routed DEF"
