# ---------------------------------------------------------------
# timing_eco.tcl : setup ECO on a routed top, timed on sign-off's
#                  parasitics
# ---------------------------------------------------------------
# The flow's routed repair times the layout on the platform's nominal
# extraction, which can read a path some tens of picoseconds better than
# sign-off's extraction does. This stage reads the routed database with
# sign-off's SPEF of each corner and the sign-off constraints, resizes
# cells on the paths under the target (upsize.tcl), legalizes the
# resized cells alone, routes their nets again and fills the rows.
#
# Inputs (environment): ECO_BASE_ODB, ECO_RESULT_ODB, ECO_REPORTS,
# ECO_THREADS, ECO_LIBS_slow, ECO_LIBS_fast, ECO_SPEF_slow,
# ECO_SPEF_fast, ECO_SDC (from the project's root), ECO_SETUP_TARGET and
# ECO_HOLD_FLOOR (ns), ECO_MAX_MOVES, ECO_ROUTING_TCL, PROJECT_ROOT,
# PLATFORM_DIR and DONT_USE_CELLS (patterns of cells that no resize may
# take). A stage that finds paths under the target other than to output
# ports and resizes nothing fails, and so does one whose routing ends with
# a violation.
#
# The stage's timer captures output ports at their reference register's early
# latency with no reconvergence credit, where sign-off's timer takes the
# late latency, about 0.3 ns later at the slow corner. A path to an output
# port therefore reads some 0.3 ns worse here than at sign-off. It is set
# aside when no resize gains on it, and a miss there alone does not fail
# the stage.
foreach name {ECO_BASE_ODB ECO_RESULT_ODB ECO_REPORTS ECO_THREADS ECO_LIBS_slow ECO_LIBS_fast
              ECO_SPEF_slow ECO_SPEF_fast ECO_SDC ECO_SETUP_TARGET ECO_HOLD_FLOOR ECO_MAX_MOVES
              ECO_ROUTING_TCL PROJECT_ROOT PLATFORM_DIR DONT_USE_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_eco: $name is not set"
    }
}
set_thread_count $::env(ECO_THREADS)

# ===============================================================
# Design, corners and sign-off parasitics
# ===============================================================
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_$corner)
}

set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_ROOT)
source $::env(ECO_SDC)
cd $here
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

proc eco_report {stage} {
    set file $::env(ECO_REPORTS)/timing_eco_$stage.rpt
    report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $file
    puts [format "timing_eco: %s: worst setup %.3f ns, worst hold %.3f ns (%s)" $stage \
              [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $file]
}
eco_report before

# ===============================================================
# Resizing
# ===============================================================
set ::eco_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] upsize.tcl]
set moves [eco_upsize $::env(ECO_SETUP_TARGET) $::env(ECO_HOLD_FLOOR) $::env(ECO_MAX_MOVES)]
if {[llength $moves] == 0} {
    if {$::eco_missed} {
        error "timing_eco: no cell was resized, $::eco_missed endpoints other than output ports under the target"
    }
    write_db $::env(ECO_RESULT_ODB)
    puts "timing_eco: no cell resized, no register or macro pin under the target, $::env(ECO_RESULT_ODB) written unchanged"
    exit 0
}
eco_report resized

set block [ord::get_db_block]
set resized {}
foreach move $moves {
    lappend resized [$block findInst [lindex $move 0]]
}

# ===============================================================
# Placement: the resized cells alone move
# ===============================================================
source $::env(ECO_ROUTING_TCL)
# The rows are filled again afterwards with the fillers that the routed
# database used
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
        lappend fillers [$master getName]
    }
}
if {[llength $fillers] == 0} {
    error "timing_eco: the routed database has no filler cells"
}
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ===============================================================
# Routing of the resized cells' nets
# ===============================================================
set rerouted {}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $rerouted $net] < 0} {
            lappend rerouted $net
        }
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "timing_eco: [llength $resized] cells resized, [llength $rerouted] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_REPORTS)/timing_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
proc eco_route_clean {report} {
    if {[file size $report] > 0} {
        error "timing_eco: detailed routing left violations ($report)"
    }
}
eco_route_clean $::env(ECO_REPORTS)/timing_eco_drc.rpt

# Rerouted nets can break antenna rules again
set rounds 0
while {[check_antennas]} {
    if {[incr rounds] > 3} {
        error "timing_eco: antenna violations remain after three repairs"
    }
    repair_antennas
    detailed_route {*}$route_args
    eco_route_clean $::env(ECO_REPORTS)/timing_eco_drc.rpt
}

# ===============================================================
# Fill and result
# ===============================================================
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(ECO_RESULT_ODB)
puts "timing_eco: wrote $::env(ECO_RESULT_ODB)"
