# ---------------------------------------------------------------
# flat_timing.tcl : top and lanes timed flat, one corner
# ---------------------------------------------------------------
source [file join [file dirname [info script]] flat_inputs.tcl]

# ===============================================================
# Inputs
# ===============================================================
set corner    [need FLAT_CORNER]
set mode      [need FLAT_MODE]
set lanes     [need FLAT_LANES]
set top_name  [need FLAT_TOP]
set libraries [need FLAT_LIBS]
set lefs      [need FLAT_LEFS]
set sdc       [need_file [need FLAT_SDC] SDC]
set netlist   [need_file [need FLAT_NETLIST] "joined netlist"]
set spef      [need_file [need FLAT_SPEF] "joined SPEF"]
set boundary  [need_file [need FLAT_BOUNDARY] "lane pin list"]
set lane_source [need FLAT_LANE_SOURCE]
set top_source  [need FLAT_TOP_SOURCE]

foreach lef $lefs {
    read_lef [need_file $lef LEF]
}
foreach library $libraries {
    read_liberty [need_file $library Liberty]
}

# ===============================================================
# Design
# ===============================================================
# The netlist holds the top with every lane's cells under the lane
# instance's name (flat_merge.py)
read_verilog $netlist
link_design $top_name

# Every master in use needs a timing view
set masters {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
set unlinked [lmap master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet $master]]} continue
    set master
}]
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells have no Liberty view, such as [lindex $unlinked 0]"
}

# Lane pins as the joined netlist left them: instance, pin bit,
# direction and the top's net
set lane_names {}
set stream [open $boundary]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} {
        fail "line '$line' of $boundary is not understood"
    }
    set instance [lindex $line 0]
    if {$instance ni $lane_names} {
        lappend lane_names $instance
    }
}
close $stream
set numbers [lsort -integer [lmap name $lane_names { regsub {^g_lane\[(\d+)\]\.u_lane$} $name {\1} }]]
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend expected $lane
}
if {$numbers ne $expected} {
    fail "$boundary names the lanes [join $lane_names {, }], $lanes lanes g_lane\[N\].u_lane expected"
}
proc level_of {pin} {
    if {[regexp {^(g_lane\[\d+\]\.u_lane)/} [get_full_name $pin] -> lane]} {
        return $lane
    }
    return top
}
foreach name $lane_names {
    set count($name) 0
}
foreach inst [$block getInsts] {
    if {[regexp {^(g_lane\\?\[\d+\\?\]\\?\.u_lane)(\\?/)} [$inst getName] -> lane]} {
        set lane [string map {\\ {}} $lane]
        if {![info exists count($lane)]} {
            fail "$lane holds cells but is not a lane of $boundary"
        }
        incr count($lane)
    }
}
foreach name $lane_names {
    if {$count($name) == 0} {
        fail "$name holds no cells"
    }
}

# ===============================================================
# Parasitics
# ===============================================================
read_spef $spef

# A driver with nothing to drive has no net in the parasitics: an unread
# input port, or the output of a spare cell. The report names each as
# the database does, with its escapes.
proc drives_nothing {name} {
    set block [ord::get_db_block]
    if {![regexp {^(.*[^\\])/([^/]+)$} $name -> instance pin]} {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
            return 0
        }
        set net [$port getNet]
        return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}
}

lassign [check_annotation] unannotated partial

# ===============================================================
# Constraints
# ===============================================================
# The SDC sets its port budgets from the mean clock arrival once the
# tree is built. Flat, that mean counts the lanes' registers too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ===============================================================
# Report
# ===============================================================
set report [open [need FLAT_REPORT] w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "Flat timing of $top_name with $lanes lanes, mode $mode, corner $corner"
say "  SDC             $sdc"
say "  netlist         $netlist"
say "  parasitics      $spef"
say "  lane source     $lane_source"
say "  top source      $top_source"
say "  annotation      $unannotated drivers unannotated, $partial partly"
say ""

with_output_to_variable text { check_setup }
set text [string trim $text]
say "Constraint check: [expr {$text eq {} ? {nothing reported} : "\n$text"}]"
say ""

# Summary by side
set sides {setup max hold min}
say [format "%-6s %10s %10s %10s" check "worst ns" "TNS ns" violating]
foreach {check side} $sides {
    set worst($check) [worst_slack -$side]
    if {![llength [find_timing_paths -path_delay $side -group_path_count 1]]} {
        fail "no constrained $check path"
    }
    set violations [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                        -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach path $violations {
        set total [expr {$total + [get_property $path slack]}]
    }
    set count($check) [llength $violations]
    say [format "%-6s %10.3f %10.3f %10d" $check $worst($check) $total $count($check)]
}
say ""

# Levels where the paths to the 2,000 worst endpoints of each group
# start and end, and the worst of them that crosses a lane's pins
say [format "%-6s %-22s %-22s %10s %10s" check from to "worst ns" "of worst"]
foreach {check side} $sides {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 2000 -endpoint_path_count 1]
    array unset worst_of
    array unset ends_of
    set crossing($check) {}
    foreach path $ends {
        set from [level_of [get_property $path startpoint]]
        set to [level_of [get_property $path endpoint]]
        set key [list $from $to]
        set slack [get_property $path slack]
        if {![info exists worst_of($key)] || $slack < $worst_of($key)} {
            set worst_of($key) $slack
        }
        incr ends_of($key)
        if {$from ne $to && ($crossing($check) eq "" || $slack < [lindex $crossing($check) 0])} {
            set crossing($check) [list $slack [get_property $path startpoint] [get_property $path endpoint]]
        }
    }
    foreach key [lsort [array names worst_of]] {
        say [format "%-6s %-22s %-22s %10.3f %10d" $check {*}$key $worst_of($key) $ends_of($key)]
    }
}
say ""

# The timer writes its path reports to the report file itself
close $report
set report_path [need FLAT_REPORT]
foreach {check side} $sides {
    set report [open $report_path a]
    puts $report "Worst $check endpoints"
    close $report
    report_checks -path_delay $side -group_path_count 25 -endpoint_path_count 1 -format end -digits 3 >> $report_path
}
foreach {check side} $sides {
    set report [open $report_path a]
    puts $report "Worst $check path of each group"
    close $report
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3 >> $report_path
    if {$crossing($check) ne ""} {
        lassign $crossing($check) slack from to
        set report [open $report_path a]
        puts $report "Worst $check path across a lane's pins"
        close $report
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 3 >> $report_path
    }
}

# ===============================================================
# Verdict
# ===============================================================
# A miss that signoff/pending lists for this level, with its worst
# slack, is reported as listed, and any slack below that figure fails
set listed [expr {[info exists ::env(FLAT_LISTED_NS)] ? $::env(FLAT_LISTED_NS) : ""}]
if {$listed ne "" && ![string is double -strict $listed]} {
    fail "the listed slack '$listed' is not a number"
}
set worst_any [format %.3f [expr {min($worst(setup), $worst(hold))}]]
set summary [format "setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints)" \
                 $worst(setup) $count(setup) $worst(hold) $count(hold)]
if {$worst_any < 0} {
    if {$listed eq "" || $worst_any < $listed} {
        fail "negative slack in $mode at $corner: $summary"
    }
    puts "flat_timing: LISTED $mode $corner: $summary, within the [format %.3f $listed] ns that signoff/pending lists"
    exit 0
}
puts "flat_timing: PASS $mode $corner: $summary"
exit 0
