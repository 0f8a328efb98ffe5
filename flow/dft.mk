# ---------------------------------------------------------------
# dft.mk : scan shift simulation and spare cell checks
# ---------------------------------------------------------------
SCAN_BUILD  := $(FLOW_BUILD)/scan
SCAN_SEED   ?= 1
VERILATOR   ?= verilator
YOSYS       ?= yosys

# A file of the part's sources, named from the project's root. The
# derivative's benches are copies that instantiate its own modules.
part_file = $(patsubst $(PROJECT_ROOT)/%,%,$(PART_SOURCES)/$(1))
SCAN_TB  := $(call part_file,tb/scan/scan_tb.sv)

# ===============================================================
# Cell and SRAM models
# ===============================================================
# Cell models come from the kit's Liberty at run time. The clock gate has
# no function there and takes the hand model instead.
SCAN_LIB    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_CELLS  := $(SCAN_BUILD)/cells.v
SCAN_MODELS := $(SCAN_CELLS) tb/models/sg13g2_slgcp_1.sv \
               $(foreach sram,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_REF)/sg13g2_sram/verilog/$(sram).v)

$(SCAN_CELLS): $(SCAN_LIB)
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $@.log 2>&1 || (tail $@.log; false)

# ===============================================================
# Scan shift simulation
# ===============================================================
# Shift mode on each level's routed netlist. The top runs with the lane's
# routed netlist in its lane instances.
LANE_CHAINS      := $(LANE_RESULTS)/scan_chains.txt
TOP_CHAINS       := $(TOP_RESULTS)/scan_chains.txt
LANE_SCAN_CHAINS := 4

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(FLOW_THREADS) --x-initial unique --x-assign unique \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module scan_tb
SCAN_RUN_FLAGS  := +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED)

# Bench binary of a level: build folder, defines, netlists
define scan_bench
$(1)/Vscan_tb: $(SCAN_MODELS) $(3) $(SCAN_TB)
	rm -rf $(1)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(1) $(2) $(SCAN_MODELS) $(3) $(SCAN_TB) \
	    > $(1).log 2>&1 || (tail -20 $(1).log; false)
endef

$(eval $(call scan_bench,$(SCAN_BUILD)/lane,,$(LANE_FINAL)/6_final.v))
$(eval $(call scan_bench,$(SCAN_BUILD)/top,+define+SCAN_TOP +define+SCAN_LANES=$(LANES),\
    $(LANE_FINAL)/6_final.v $(TOP_FINAL)/6_final.v))
$(eval $(call scan_bench,$(SCAN_BUILD)/cut,,$(SCAN_BUILD)/cut.v))

# One link of lane chain 2 cut in a copy of the routed netlist
$(SCAN_BUILD)/cut.v: $(LANE_FINAL)/6_final.v $(LANE_CHAINS) tb/scan/chains.py
	mkdir -p $(@D)
	$(PYTHON) tb/scan/chains.py cut --netlist $< --chains $(LANE_CHAINS) --chain 2 --output $@

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-cut
scan-sim: scan-sim-lane scan-sim-top scan-sim-cut

scan-sim-lane: $(SCAN_BUILD)/lane/Vscan_tb $(LANE_CHAINS)
	$< $(SCAN_RUN_FLAGS) $$($(PYTHON) tb/scan/chains.py lengths --lane $(LANE_CHAINS)) | tee $(SCAN_BUILD)/lane_run.log
	grep -v '^-' $(SCAN_BUILD)/lane_run.log | tail -1 | grep -qx "BENCH PASS"

scan-sim-top: $(SCAN_BUILD)/top/Vscan_tb $(LANE_CHAINS) $(TOP_CHAINS)
	$< $(SCAN_RUN_FLAGS) $$($(PYTHON) tb/scan/chains.py lengths --lane $(LANE_CHAINS) --top $(TOP_CHAINS) --lanes $(LANES)) \
	    | tee $(SCAN_BUILD)/top_run.log
	grep -v '^-' $(SCAN_BUILD)/top_run.log | tail -1 | grep -qx "BENCH PASS"

# The cut chain must fail, and only it
scan-sim-cut: $(SCAN_BUILD)/cut/Vscan_tb $(LANE_CHAINS)
	$< $(SCAN_RUN_FLAGS) $$($(PYTHON) tb/scan/chains.py lengths --lane $(LANE_CHAINS)) | tee $(SCAN_BUILD)/cut_run.log
	grep -q "^BENCH FAIL: chain 2 " $(SCAN_BUILD)/cut_run.log
	grep -qx "BENCH FAIL: 1 of $(LANE_SCAN_CHAINS) chains" $(SCAN_BUILD)/cut_run.log

# ===============================================================
# Spare cells
# ===============================================================
# Groups a tile and spare area on each level's placed layout, against the
# specification's 150 um and 2%. The sliver fraction is the flow's own,
# from the lane's settings or else those they include.
SPARE_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
SPARE_CONFIGS  := $(wildcard $(addsuffix /config.mk,$(call level_dirs,$(LANE_NAME))))
SPARE_FRACTION := $(shell sed -n 's/^export SPARE_MIN_FRACTION *= *//p' $(SPARE_CONFIGS) | head -1)
check_spares    = $(PYTHON) scripts/check_spares.py --pitch 150 --ratio 0.02 --min-fraction $(SPARE_FRACTION) \
                  $(foreach lef,$(SPARE_LEFS) $(2),--lef $(lef)) --def $(1)

.PHONY: check-spares check-spares-lane check-spares-top check-spares-removed
check-spares: check-spares-lane check-spares-top check-spares-removed

check-spares-lane: $(LANE_RESULTS)/$(PLACED).def
	$(call check_spares,$<)

check-spares-top: $(TOP_RESULTS)/$(PLACED).def
	$(call check_spares,$<,$(LANE_VIEWS))

# The lane with one group renamed out of the spares must fail
check-spares-removed: $(LANE_RESULTS)/$(PLACED).def
	mkdir -p $(SCAN_BUILD)
	sed 's/spare_3_2_/removed_3_2_/g' $< > $(SCAN_BUILD)/spare_removed.def
	! $(call check_spares,$(SCAN_BUILD)/spare_removed.def) > $(SCAN_BUILD)/spare_removed.log
	cat $(SCAN_BUILD)/spare_removed.log
	grep -q "^check_spares: tile 3 2 .* holds no spare group" $(SCAN_BUILD)/spare_removed.log

# ===============================================================
# Scan enable tree
# ===============================================================
# The routed scan_en tree within the kit's fanout limit, and the
# unbuffered net of the first placement, which must fail
TREE_FANOUT := 8
scan_tree   = STAGE_ODB=$(1) TREE_FANOUT=$(TREE_FANOUT) $(PNR_RUN) tb/scan/scan_enable_tree.tcl

.PHONY: check-scan-tree check-scan-tree-lane check-scan-tree-top check-scan-tree-unbuffered
check-scan-tree: check-scan-tree-lane check-scan-tree-top check-scan-tree-unbuffered

check-scan-tree-lane: $(LANE_FINAL)/6_final.odb
	mkdir -p $(SCAN_BUILD)
	$(call scan_tree,$<) | tee $(SCAN_BUILD)/tree_lane.log | grep scan_enable_tree
	tail -1 $(SCAN_BUILD)/tree_lane.log | grep -qx "scan_enable_tree: PASS"

check-scan-tree-top: $(TOP_FINAL)/6_final.odb
	mkdir -p $(SCAN_BUILD)
	$(call scan_tree,$<) | tee $(SCAN_BUILD)/tree_top.log | grep scan_enable_tree
	tail -1 $(SCAN_BUILD)/tree_top.log | grep -qx "scan_enable_tree: PASS"

check-scan-tree-unbuffered: $(LANE_RESULTS)/3_1_place_gp_skip_io.odb
	mkdir -p $(SCAN_BUILD)
	! $(call scan_tree,$<) > $(SCAN_BUILD)/tree_unbuffered.log
	grep scan_enable_tree $(SCAN_BUILD)/tree_unbuffered.log
	tail -1 $(SCAN_BUILD)/tree_unbuffered.log | grep -qx "scan_enable_tree: FAIL"
