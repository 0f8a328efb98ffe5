# ---------------------------------------------------------------
# eco_paths.tcl : slack at the pins that a change rewires
# ---------------------------------------------------------------
# Times one corner of a routed database with the sign-off's parasitics
# and reports the worst setup and hold path through each listed pin.
foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
read_db $::env(ECO_ODB)
if {![file isfile $::env(ECO_SPEF)]} {
    error "eco_paths: no parasitics $::env(ECO_SPEF)"
}
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc worst {kind pins} {
    set path [find_timing_paths -path_delay $kind -through $pins -group_path_count 1]
    if {[llength $path] == 0} {
        error "eco_paths: no $kind path through [get_full_name $pins]"
    }
    return [get_property [lindex $path 0] slack]
}

puts [format "eco_paths: %-8s design setup %7.3f hold %7.3f" $::env(ECO_CORNER) \
          [sta::worst_slack -max] [sta::worst_slack -min]]
foreach pattern $::env(ECO_PINS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $pattern]
    }
    if {[llength $pins] == 0} {
        error "eco_paths: no pin matches $pattern"
    }
    foreach pin $pins {
        puts [format "eco_paths: %-8s %-60s setup %7.3f hold %7.3f" $::env(ECO_CORNER) \
                  [get_full_name $pin] [worst max $pin] [worst min $pin]]
    }
}
