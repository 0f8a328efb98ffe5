# ---------------------------------------------------------------
# clock_match.tcl : axil_clk tree delayed to clk's insertion
# ---------------------------------------------------------------
# axil_clk and clk rise together at the ports, but axil_clk's tree is a
# short one over the AXI4-Lite registers and reaches them about 1.2 ns
# before clk reaches the core's registers. Clock buffers are chained at
# the axil_clk port until the mean arrivals at the slow corner are within
# one buffer's delay, so that the two trees match where the AXI4-Lite
# requests cross into the core.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_8]
set port   [$block findBTerm axil_clk]
set x      [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set y      [expr {[[$port getBBox] yMax] + 10 * [$block getDbUnitsPerMicron]}]

proc clock_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}
}

set gap   [clock_gap]
set added 0
puts [format "clock_match: axil_clk %.3f ns ahead of clk at the slow corner" $gap]
while {$gap > 0.1} {
    if {$added == 20} {
        error "clock_match: axil_clk still $gap ns ahead after 20 buffers"
    }

    # The new buffer takes every load of the port's net
    set root [$port getNet]
    set net  [odb::dbNet_create $block "axil_clk_match_[incr added]"]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
        $iterm connect $net
    }
    set inst [odb::dbInst_create $block $buffer "axil_clk_match_buffer_$added"]
    [$inst findITerm A] connect $root
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    estimate_parasitics -placement
    set step [expr {$gap - [clock_gap]}]
    set gap  [expr {$gap - $step}]
    if {$step <= 0} {
        error "clock_match: a buffer at the port did not delay axil_clk"
    }
}
global_connect
puts [format "clock_match: %d buffers, axil_clk now %.3f ns ahead of clk" $added $gap]

# A level's own matching of further clock pins, where it has one
if {[info exists ::env(CLOCK_MATCH_TCL)]} {
    source $::env(CLOCK_MATCH_TCL)
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
