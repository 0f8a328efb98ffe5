# ---------------------------------------------------------------
# macros.tcl : lane SRAMs along the north and south edges
# ---------------------------------------------------------------
# West to east: response SRAM with the generator, the two curve buffers
# facing each other across the centre channel, then the accumulator with
# the three histogram slots. Pins are on each SRAM's bottom edge, so R0 on
# the north edge and MX on the south edge turn them to the centre.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set lane_width  [expr {$core_right - $core_left}]

# ===============================================================
# SRAMs by instance name
# ===============================================================
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [$inst getName] $inst
    }
}

proc sram {srams wrapper} {
    set found [dict filter $srams key "$wrapper/*"]
    if {[dict size $found] != 1} {
        error "macros: expected one SRAM in $wrapper, found [dict size $found]"
    }
    return [lindex [dict values $found] 0]
}

proc size_of {inst dbu} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Places an SRAM with its west edge at x against the north or south edge
# of the core, and returns its east edge
proc place_sram {inst x edge core dbu} {
    lassign [size_of $inst $dbu] width height
    if {$edge eq "north"} {
        set y [expr {[$core yMax] / double($dbu) - $height}]
        set orientation R0
    } else {
        set y [expr {[$core yMin] / double($dbu)}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return [expr {$x + $width}]
}

# ===============================================================
# Positions
# ===============================================================
# The gaps follow the lane's width: the generator's share west of the
# curve buffers, and the accumulator's round the histogram slots.
set west_gap      20.0
set generator_gap [expr {max(150.0, 0.10 * $lane_width)}]
set sram_gap      10.0
set east_least    120.0

set response [sram $srams u_response]
set curve_0  [sram $srams u_curve_0]
set curve_1  [sram $srams u_curve_1]
set hist_0   [sram $srams u_hist_0]
set hist_1   [sram $srams u_hist_1]
set hist_2   [sram $srams u_hist_2]

set response_east [place_sram $response [expr {$core_left + $west_gap}] north $core $dbu]

set curve_west [expr {$response_east + $generator_gap}]
place_sram $curve_0 $curve_west north $core $dbu
set curve_east [place_sram $curve_1 $curve_west south $core $dbu]

# Histogram slots in the middle of the accumulator's span
lassign [size_of $hist_0 $dbu] slot_width
set slots_width [expr {2 * $slot_width + $sram_gap}]
set slots_west  [expr {($curve_east + $core_right - $slots_width) / 2}]
set slots_west  [expr {min($slots_west, $core_right - $east_least - $slots_width)}]
set slot_east [place_sram $hist_0 $slots_west north $core $dbu]
place_sram $hist_1 [expr {$slot_east + $sram_gap}] north $core $dbu
place_sram $hist_2 [expr {$slots_west + ($slots_width - $slot_width) / 2}] south $core $dbu
