# ---------------------------------------------------------------
# watch_paths.tcl : slack of the paths named for a stage
# ---------------------------------------------------------------
foreach library $::env(WATCH_LIBS) {
    read_liberty $library
}
source [file join [file dirname [info script]] stage_constraints.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob [file tail $::env(STAGE_ODB)] {
    [1-4]_* { estimate_parasitics -placement }
    5_1_*   { estimate_parasitics -global_routing }
    default { read_spef [file rootname $::env(STAGE_ODB)].spef }
}

# Each group is its name, then the start and end points as accepted by
# find_timing_paths. A group that finds no path fails the report.
proc watch {name from to} {
    set paths [find_timing_paths -path_delay max {*}$from {*}$to \
                   -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        error "watch_paths: no path for $name"
    }
    set path [lindex $paths 0]
    puts [format "watch_paths: %-24s slack %7.3f ns  %s -> %s" $name [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[info exists ::env(WATCH_DETAIL)]} {
        report_checks {*}$from {*}$to -path_delay max -fields {fanout cap slew} -digits 3
    }
}

# D pins of the flip-flops whose names match
proc data_pins {pattern} {
    set pins {}
    foreach cell [get_cells -hierarchical $pattern] {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        if {[llength $pin]} {
            lappend pins {*}$pin
        }
    }
    return $pins
}

set lane_master [expr {[info exists ::env(LANE_MASTER)] ? $::env(LANE_MASTER) : ""}]
switch $::env(WATCH_LEVEL) {
    lane {
        set write_pins {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
        watch response_write  {} [list -to [get_pins [lmap pin $write_pins {set pin u_response/u_macro/$pin}]]]
        watch sram_read       [list -through [get_pins u_*/u_macro/A_DOUT*]] {}
        watch bist_readback   {} [list -to [data_pins *bist_rdata*]]
        watch histogram_input [list -from [get_ports hist_wr_*]] {}
        watch histogram_write {} [list -to [get_pins [lmap pin $write_pins {set pin u_hist_*/u_macro/$pin}]]]
    }
    top {
        set lanes {}
        foreach inst [get_cells *] {
            if {[get_property [get_property $inst liberty_cell] name] eq $lane_master} {
                lappend lanes [get_full_name $inst]
            }
        }
        if {![llength $lanes]} {
            error "watch_paths: no instance of the lane master $lane_master"
        }
        foreach lane [lsort $lanes] {
            watch "rst_n to $lane" [list -from [get_ports rst_n]] [list -to [get_pins $lane/rst_n]]
        }
    }
    default {
        error "watch_paths: WATCH_LEVEL must be lane or top"
    }
}
