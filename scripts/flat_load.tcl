# ---------------------------------------------------------------
# flat_load.tcl : top and lanes loaded as hierarchy, one corner
# ---------------------------------------------------------------
source [file join [file dirname [info script]] flat_inputs.tcl]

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

lassign [check_annotation] unannotated partial

# ===============================================================
# Constraints
# ===============================================================
# The SDC sets its port budgets from the mean clock arrival once the
# tree is built. Flat, that mean counts the lanes' registers too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
