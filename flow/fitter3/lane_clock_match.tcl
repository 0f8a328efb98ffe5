# ---------------------------------------------------------------
# lane_clock_match.tcl : lanes' clock delayed to the top's registers
# ---------------------------------------------------------------
# The tree builder balances the top's registers against the lanes' latest
# sinks, but the top's own tree reaches its registers later still, and the
# lanes' registers then capture up to 0.4 ns ahead of the top's. rst_n,
# which enters every lane unregistered, loses that time. Clock buffers are
# chained at each lane's clock pin until the lane's latest sink, by its
# timing view, is no earlier than the mean of the top's registers at the
# slow corner, plus a lag.
# Sourced by clock_match.tcl, with the constraints read and the clocks
# propagated
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_8]
set micron [$block getDbUnitsPerMicron]

# Latest sink inside the lane, the first entry of the view's
# max_clock_tree_path table
set view [open [lindex [lsearch -all -inline $::env(ADDITIONAL_SLOW_LIBS) *$::env(LANE_MASTER)_*] 0]]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> lane_insertion]} {
    error "lane_clock_match: the lane's slow view has no max_clock_tree_path"
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc pin_arrival {pin} {
    set scene [expr {"slow" in [lmap scene [sta::scenes] {$scene name}] ? [list -scene slow] : {}}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
        error "lane_clock_match: no clk arrival at [get_full_name $pin] in: $text"
    }
    expr {($early + $late) / 2}
}

# Sign-off's slow corner, with its largest wire resistance and the
# derates over the top's longer tree, read the top's registers about
# 0.25 ns later against the lanes than the flow's estimate, so the lanes
# lag by LANE_CLOCK_LAG on top
set lag    $::env(LANE_CLOCK_LAG)
set target [mean_clock_arrival clk slow]
set lanes  0
if {[catch {get_cells *} cells]} {
    error "lane_clock_match: $cells"
}
foreach cell $cells {
    if {[get_property [get_property $cell liberty_cell] name] ne $::env(LANE_MASTER)} {
        continue
    }
    incr lanes
    set inst  [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm clk]
    set pin   [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set box   [$iterm getBBox]
    set added 0
    set gap   [expr {$target - [pin_arrival $pin] - $lane_insertion}]
    puts [format "lane_clock_match: [$inst getName] latest sink %.3f ns ahead of the top's registers" $gap]
    while {$gap > 0.05 - $lag} {
        if {$added == 10} {
            error "lane_clock_match: [$inst getName] still $gap ns ahead after 10 buffers"
        }
        set root [$iterm getNet]
        set net  [odb::dbNet_create $block "[$inst getName]_clk_match_[incr added]"]
        $net setSigType CLOCK
        $iterm connect $net
        set cell [odb::dbInst_create $block $buffer "[$inst getName]_clk_match_buffer_$added"]
        [$cell findITerm A] connect $root
        [$cell findITerm X] connect $net
        $cell setLocation [expr {[$box xMax] + 10 * $micron}] [$box yMin]
        $cell setPlacementStatus PLACED

        estimate_parasitics -placement
        set gap [expr {$target - [pin_arrival $pin] - $lane_insertion}]
    }
    puts [format "lane_clock_match: [$inst getName] %d buffers, latest sink now %.3f ns ahead" $added $gap]
}
if {!$lanes} {
    error "lane_clock_match: no instance of the lane master $::env(LANE_MASTER)"
}
global_connect
