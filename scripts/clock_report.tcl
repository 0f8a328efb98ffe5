# ---------------------------------------------------------------
# clock_report.tcl : clock arrivals at top and lane registers
# ---------------------------------------------------------------
source [file join [file dirname [info script]] flat_load.tcl]

set report [open [need CLOCK_REPORT] w]
proc say {text} {
    puts $::report $text
    puts $text
}

# ===============================================================
# Arrivals
# ===============================================================
# The arrival of the rising edge at each clock pin, midway between the
# early and the late arrival (derates included), grouped by the level
# that holds the register and by flip-flop or SRAM
proc arrivals {clock} {
    set found {}
    set missing {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            lappend missing $name
            continue
        }
        set level top
        regexp {^(g_lane\[\d+\]\.u_lane)/} $name -> level
        set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAM" : "flop"}]
        dict lappend found [list $level $kind] [list [expr {($early + $late) / 2.0}] $name]
    }
    if {[llength $missing]} {
        fail "[llength $missing] clock pins of $clock have no arrival, such as [lindex $missing 0]"
    }
    return $found
}

proc summary {clock found} {
    say [format "%-9s %-18s %-5s %7s %9s %9s %9s %9s   %s" \
             clock level kind pins "min ns" "max ns" "mean ns" "spread" "latest pin"]
    set means {}
    set all {}
    foreach key [lsort [dict keys $found]] {
        set entries [lsort -real -index 0 [dict get $found $key]]
        set times [lmap entry $entries { lindex $entry 0 }]
        set least [lindex $times 0]
        set most  [lindex $times end]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $key $mean
        if {[lindex $key 1] eq "flop"} {
            lappend all {*}$times
        }
        say [format "%-9s %-18s %-5s %7d %9.3f %9.3f %9.3f %9.3f   %s" $clock {*}$key [llength $times] \
                 $least $most $mean [expr {$most - $least}] [lindex $entries end 1]]
    }
    if {[llength $all]} {
        set all [lsort -real $all]
        say [format "%-9s %-18s %-5s %7d %9.3f %9.3f %9.3f %9.3f" $clock "all levels" flop [llength $all] \
                 [lindex $all 0] [lindex $all end] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
                 [expr {[lindex $all end] - [lindex $all 0]}]]
    }
    return $means
}

say "Clock trees of $top_name with $lanes lanes, mode $mode, corner $corner"
say "  lane parasitics $lane_source: $lane_spef"
say "  top parasitics  $top_source: $top_spef"
say ""

set clk  [arrivals clk]
set axil [arrivals axil_clk]
if {![dict size $clk] || ![dict size $axil]} {
    fail "clk or axil_clk reaches no register"
}
set clk_means  [summary clk $clk]
set axil_means [summary axil_clk $axil]
say ""

# ===============================================================
# AXI4-Lite registers
# ===============================================================
# axil_clk and clk are one synchronous pair, so the AXI4-Lite registers
# are compared with the top's clk flip-flops
say [format "%-36s %9s" "axil_clk against clk, top flops" "ns"]
set top_clk  [dict get $clk_means {top flop}]
set top_axil [dict get $axil_means {top flop}]
set axil_times [lmap entry [dict get $axil {top flop}] { lindex $entry 0 }]
say [format "%-36s %9.3f" "mean axil_clk less mean clk" [expr {$top_axil - $top_clk}]]
say [format "%-36s %9.3f" "earliest axil_clk less mean clk" [expr {[tcl::mathfunc::min {*}$axil_times] - $top_clk}]]
say [format "%-36s %9.3f" "latest axil_clk less mean clk" [expr {[tcl::mathfunc::max {*}$axil_times] - $top_clk}]]
say ""

# ===============================================================
# Skew between related registers
# ===============================================================
foreach side {setup hold} {
    with_output_to_variable text { report_clock_skew -$side -digits 3 }
    say "Clock skew, $side\n$text"
}
with_output_to_variable text { report_clock_latency -digits 3 }
say "Clock latency\n$text"
close $report
puts "clock_report: $corner written to $::env(CLOCK_REPORT)"
