# ---------------------------------------------------------------
# extract_spef.tcl : parasitics of a routed level
# ---------------------------------------------------------------
read_db $::env(VIEW_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
