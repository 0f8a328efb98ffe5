# ---------------------------------------------------------------
# report_timing.tcl : slack of one stage at the slow corner
# ---------------------------------------------------------------
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
