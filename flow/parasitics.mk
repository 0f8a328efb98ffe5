# ---------------------------------------------------------------
# parasitics.mk : sign-off parasitics of each level and revision
# ---------------------------------------------------------------
SIGNOFF            ?= signoff
SIGNOFF_BUILD      ?= $(PROJECT_ROOT)/build/signoff
PARASITICS_THREADS ?= 4
PARASITIC_CORNERS  := slow typ fast
PARASITIC_LEVELS   := $(LANE_NAME) $(TOP_NAME)
PARASITIC_REVISIONS := base $(if $(filter fitter,$(PART)),respin)

# A level's routed file of one revision, and the sign-off configuration
# that judges it
# (each level's base revision is its final variant, flow.mk)
revision_variant = $(if $(filter base,$(2)),$(if $(filter $(TOP_NAME),$(1)),$(TOP_FINAL_VARIANT),$(LANE_FINAL_VARIANT)),$(2))
revision_file    = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(call revision_variant,$(1),$(2))/$(3)
signoff_config = $(if $(filter base,$(2)),$(1),$(1)_$(2))

# Folder, checksum record, SPEF of a corner and netlist of one extraction
parasitics_dir     = $(SIGNOFF_BUILD)/$(call signoff_config,$(1),$(2)).parasitics
parasitics_record  = $(call parasitics_dir,$(1),$(2)).sums
parasitics_spef    = $(call parasitics_dir,$(1),$(2))/parasitics/$(CELL_CORNER_$(3)).spef
parasitics_netlist = $(call parasitics_dir,$(1),$(2))/layout/final.v

# The lane's abstract, which the top's extraction reads for the macros
parasitic_macros = $(if $(filter $(TOP_NAME),$(1)),$(if $(filter base,$(2)),$(LANE_VIEWS),$(RESPIN_VIEWS)))

# ===============================================================
# Extraction
# ===============================================================
# The sign-off command extracts every corner from the routed DEF that the
# configuration names: maximum RC at slow, nominal at typical, minimum RC
# at fast. The record holds the checksums of the DEF, the configuration
# and the lane's abstract, and the extraction is redone only when one of
# them changes. A corner's SPEF or the netlist missing afterwards fails
# the target by name.
define parasitics_rule
$(call parasitics_record,$(1),$(2)): $(call sums,signoff/$(call signoff_config,$(1),$(2)).toml \
                                         $(call revision_file,$(1),$(2),6_final.def) $(call parasitic_macros,$(1),$(2)))
	$(SIGNOFF) run signoff/$(call signoff_config,$(1),$(2)).toml --only parasitics -j $(PARASITICS_THREADS) \
	    --out $(call parasitics_dir,$(1),$(2))
	$(foreach corner,$(PARASITIC_CORNERS),\
	    @test -s $(call parasitics_spef,$(1),$(2),$(corner)) \
	        || (echo "parasitics: no $(corner) SPEF $(call parasitics_spef,$(1),$(2),$(corner))"; false)
	)
	@test -s $(call parasitics_netlist,$(1),$(2)) \
	    || (echo "parasitics: no netlist $(call parasitics_netlist,$(1),$(2))"; false)
	cat $$^ > $$@

.PHONY: parasitics-$(call signoff_config,$(1),$(2))
parasitics-$(call signoff_config,$(1),$(2)): $(call parasitics_record,$(1),$(2))
endef
$(foreach level,$(PARASITIC_LEVELS),$(foreach revision,$(PARASITIC_REVISIONS),\
    $(eval $(call parasitics_rule,$(level),$(revision)))))
