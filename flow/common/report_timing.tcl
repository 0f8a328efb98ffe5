# ---------------------------------------------------------------
# report_timing.tcl : setup and hold of one stage, both corners
# ---------------------------------------------------------------
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
source [file join [file dirname [info script]] stage_constraints.tcl]

# ===============================================================
# Parasitics
# ===============================================================
source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob [file tail $::env(STAGE_ODB)] {
    [1-4]_* { estimate_parasitics -placement }
    5_1_*   { estimate_parasitics -global_routing }
    default {
        set spef [file rootname $::env(STAGE_ODB)].timing.spef
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
}

# ===============================================================
# Summary
# ===============================================================
foreach corner {slow fast} {
    puts [format "%-5s setup %8.3f ns   hold %8.3f ns" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set internal [find_timing_paths -path_delay max -corner slow -from [all_registers -clock_pins] \
                  -to [all_registers -data_pins] -sort_by_slack -group_path_count 1]
puts [format "slow  setup %8.3f ns   register to register" [get_property [lindex $internal 0] slack]]
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

# ===============================================================
# Worst paths
# ===============================================================
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
