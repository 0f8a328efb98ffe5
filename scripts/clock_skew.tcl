# ---------------------------------------------------------------
# clock_skew.tcl : clk to axil_clk skew at the block's pins
# ---------------------------------------------------------------
source [file join [file dirname [info script]] flat_load.tcl]

set skew [need SKEW_NS]
if {![string is double -strict $skew] || $skew < 0} {
    fail "SKEW_NS is $skew, a skew of zero or more in ns is expected"
}

set report [open [need SKEW_REPORT] w]
proc say {text} {
    puts $::report $text
    puts $text
}

# ===============================================================
# Crossing paths
# ===============================================================
# Every path that starts on one clock and ends on the other, the
# AXI4-Lite side's copy of rst_n among them. axil_clk's source latency
# moves its pin's edges against clk's, and its own port budgets move
# with it.
set core [get_clocks clk]
set axil [get_clocks axil_clk]
if {[llength $core] != 1 || [llength $axil] != 1} {
    fail "clk and axil_clk are not both defined by $sdc"
}

proc worst {side from to} {
    set path [lindex [find_timing_paths -path_delay $side -from $from -to $to -sort_by_slack \
                          -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        fail "no $side path from [get_name $from] to [get_name $to]"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        fail "the $side path from [get_name $from] to [get_name $to] has no slack"
    }
    return [list $slack "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

say "Skew between clk and axil_clk at the pins of $top_name, corner $corner"
say "  SDC             $sdc"
say "  top parasitics  $top_source: $top_spef"
say "  lane parasitics $lane_source: $lane_spef"
say "  stated skew     $skew ns, axil_clk early and late"
say ""
say [format "%-8s %-18s %-6s %9s   %s" "axil_clk" "direction" check "slack ns" "worst path"]

set failed {}
set margins {}
foreach shift [list 0.0 $skew [expr {-$skew}]] {
    set_clock_latency -source $shift $axil
    foreach {direction from to} [list "clk to axil_clk" $core $axil "axil_clk to clk" $axil $core] {
        foreach {check side} {setup max hold min} {
            lassign [worst $side $from $to] slack path
            say [format "%+8.3f %-18s %-6s %9.3f   %s" $shift $direction $check $slack $path]
            if {$shift == 0.0} {
                dict set margins [list $direction $check] $slack
            } elseif {$slack < 0} {
                lappend failed [format "%s %s at %+.3f ns" $direction $check $shift]
            }
        }
    }
}
set_clock_latency -source 0.0 $axil

# A later axil_clk edge gives clk-launched paths more setup and less
# hold, and axil_clk-launched paths the opposite
set late  [expr {min([dict get $margins {{clk to axil_clk} hold}], [dict get $margins {{axil_clk to clk} setup}])}]
set early [expr {min([dict get $margins {{clk to axil_clk} setup}], [dict get $margins {{axil_clk to clk} hold}])}]
say ""
say [format "Margin at zero skew: axil_clk may arrive %.3f ns late or %.3f ns early" $late $early]
close $report

# ===============================================================
# Verdict
# ===============================================================
if {[llength $failed]} {
    fail "negative slack with the stated skew of $skew ns: [join $failed {, }]"
}
puts "clock_skew: PASS $corner, $skew ns either way (margins $late late, $early early)"
exit 0
