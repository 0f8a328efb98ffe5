# ---------------------------------------------------------------
# flat_timing.tcl : top and lanes timed flat, one corner
# ---------------------------------------------------------------
proc fail {text} {
    puts stderr "flat_timing: FAIL $text"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what $path is missing or empty"
    }
    return $path
}

# ===============================================================
# Inputs
# ===============================================================
set corner    [need FLAT_CORNER]
set mode      [need FLAT_MODE]
set lanes     [need FLAT_LANES]
set libraries [need FLAT_LIBS]
set sdc       [need_file [need FLAT_SDC] SDC]
set lane_netlist [need_file [need FLAT_LANE_NETLIST] "lane netlist"]
set top_netlist  [need_file [need FLAT_TOP_NETLIST] "top netlist"]
set lane_spef    [need_file [need FLAT_LANE_SPEF] "lane SPEF"]
set top_spef     [need_file [need FLAT_TOP_SPEF] "top SPEF"]
set lane_source  [need FLAT_LANE_SOURCE]
set top_source   [need FLAT_TOP_SOURCE]

foreach library $libraries {
    read_liberty [need_file $library Liberty]
}

# ===============================================================
# Hierarchy
# ===============================================================
# Each netlist holds its own level's module alone
proc module_of {path what} {
    set stream [open $path]
    set found [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $stream]]
    close $stream
    set names [lmap {line name} $found { set name }]
    if {[llength $names] != 1} {
        fail "$what $path holds [llength $names] modules, one is expected"
    }
    return [lindex $names 0]
}
set top_name  [module_of $top_netlist "top netlist"]
set lane_name [module_of $lane_netlist "lane netlist"]

# Linked from Liberty alone, so a cell without a timing view leaves the
# design unlinked rather than an empty box
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes $top_name]} {
    fail "an instance of the netlists has no Liberty cell or module"
}

set lane_cells {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set cell [get_cells -quiet "g_lane\[$lane\].u_lane"]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $lane_name} {
        fail "g_lane\[$lane\].u_lane is not an instance of $lane_name"
    }
    if {[llength [get_cells -quiet "g_lane\[$lane\].u_lane/*"]] == 0} {
        fail "g_lane\[$lane\].u_lane is linked empty"
    }
    lappend lane_cells $cell
}
set instances [llength [get_cells -quiet -hierarchical -filter "ref_name == $lane_name"]]
if {$instances != $lanes} {
    fail "$top_name holds $instances instances of $lane_name, $lanes expected"
}

# ===============================================================
# Parasitics
# ===============================================================
foreach cell $lane_cells {
    read_spef -path [get_full_name $cell] $lane_spef
}
read_spef $top_spef

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the parasitic annotation report was not understood"
}
# A driver with nothing to drive has no net in the parasitics: an unread
# input port, or the output of a spare cell
proc drives_nothing {name} {
    set object [get_ports -quiet $name]
    if {[llength $object] == 1 && [get_property $object direction] ne "input"} {
        return 0
    }
    if {![llength $object]} {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
        return 0
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        return 1
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1}
}

set listed {}
foreach name [lmap pin [regexp -all -inline -line {^\s+\S+$} $annotation] { string trim $pin }] {
    if {![drives_nothing $name]} {
        lappend listed $name
    }
}
if {[llength $listed]} {
    fail "[llength $listed] drivers without parasitics or with part of them ($unannotated and $partial\
          before drivers of nothing), such as [join [lrange $listed 0 2] {, }]"
}

# ===============================================================
# Constraints
# ===============================================================
# The SDC sets its port budgets from the mean clock arrival once the
# tree is built. Flat, that mean counts the lanes' registers too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The clock report stops here and measures the trees itself
if {[info exists ::flat_load_only]} {
    return
}

# ===============================================================
# Report
# ===============================================================
set report [open [need FLAT_REPORT] w]
proc say {text} {
    puts $::report $text
    puts $text
}

proc level_of {pin} {
    if {[regexp {^(g_lane\[\d+\]\.u_lane)/} [get_full_name $pin] -> lane]} {
        return $lane
    }
    return top
}

say "Flat timing of $top_name with $lanes lanes, mode $mode, corner $corner"
say "  SDC             $sdc"
say "  lane netlist    $lane_netlist"
say "  top netlist     $top_netlist"
say "  lane parasitics $lane_source: $lane_spef"
say "  top parasitics  $top_source: $top_spef"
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

# Worst paths across each lane boundary, into the lane and out of it
say [format "%-20s %-4s %10s %10s   %s" boundary way "setup ns" "hold ns" "worst setup path"]
foreach cell $lane_cells {
    set name [get_full_name $cell]
    foreach {way direction} {in input out output} {
        set pins [get_pins -quiet -of_objects $cell -filter "direction == $direction"]
        set line [format "%-20s %-4s" $name $way]
        set start {}
        foreach {check side} $sides {
            set path [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq ""} {
                append line [format " %10s" -]
                continue
            }
            append line [format " %10.3f" [get_property $path slack]]
            if {$check eq "setup"} {
                set start "[get_full_name [get_property $path startpoint]] ->\
                           [get_full_name [get_property $path endpoint]]"
            }
        }
        say "$line   $start"
    }
}
say ""

# Levels where the paths to the 2,000 worst endpoints of each group
# start and end
say [format "%-6s %-22s %-22s %10s %10s" check from to "worst ns" "of worst"]
foreach {check side} $sides {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 2000 -endpoint_path_count 1]
    array unset worst_of
    array unset ends_of
    foreach path $ends {
        set key [list [level_of [get_property $path startpoint]] [level_of [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![info exists worst_of($key)] || $slack < $worst_of($key)} {
            set worst_of($key) $slack
        }
        incr ends_of($key)
    }
    foreach key [lsort [array names worst_of]] {
        say [format "%-6s %-22s %-22s %10.3f %10d" $check {*}$key $worst_of($key) $ends_of($key)]
    }
}
say ""

foreach {check side} $sides {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 25 -endpoint_path_count 1 -format end -digits 3
    }
    say "Worst $check endpoints\n$text"
}

foreach {check side} $sides {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -digits 3
    }
    say "Worst $check path of each group\n$text"
    set boundary [get_pins -of_objects $lane_cells]
    with_output_to_variable text {
        report_checks -path_delay $side -through $boundary -group_path_count 1 -digits 3
    }
    say "Worst $check path across a lane boundary\n$text"
}
close $report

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
puts "flat_timing: PASS $mode $corner"
