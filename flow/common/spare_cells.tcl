# ---------------------------------------------------------------
# spare_cells.tcl : spare cell groups seeded over the placeable area
# ---------------------------------------------------------------
# The core is cut into equal tiles of at most SPARE_PITCH on a side, and
# every tile whose placeable part holds at least SPARE_MIN_FRACTION of it
# gets one group at the free spot nearest its centre. Placeable means
# inside the core and outside every macro and every placement blockage,
# which the macro halos are by now. Smaller slivers are left to their
# neighbours.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set pitch        [expr {round($::env(SPARE_PITCH) * $dbu)}]
set min_fraction $::env(SPARE_MIN_FRACTION)
set area_ratio   $::env(SPARE_AREA_RATIO)

# Kinds of a group and the pins that each ties low or high
set kinds {
    flop  sg13g2_sdfrbpq_1 {D}          {RESET_B}
    nand2 sg13g2_nand2_1   {A B}        {}
    nor2  sg13g2_nor2_1    {A B}        {}
    inv   sg13g2_inv_1     {A}          {}
    mux2  sg13g2_mux2_1    {A0 A1 S}    {}
    xor2  sg13g2_xor2_1    {A B}        {}
    a21oi sg13g2_a21oi_1   {A1 A2 B1}   {}
}
set tie_low   [$db findMaster sg13g2_tielo]
set tie_high  [$db findMaster sg13g2_tiehi]
set tie_loads 7

# The spare flops take the clock port's net, and the scan enable of the
# nearest scan flop, so that the tree that placement built only needs its
# leaves split
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "spare_cells: the port clk drives no net"
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops [list {*}[$inst getLocation] [[$inst findITerm SCE] getNet]]
    }
}
if {![llength $scan_flops]} {
    error "spare_cells: no scan flops"
}

proc nearest_scan_enable {x y scan_flops} {
    set best_distance {}
    foreach flop $scan_flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# ===============================================================
# Placeable area
# ===============================================================
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Area of a box left free by the blocked boxes, on the grid of their edges
proc free_area {box blocked} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach cut $blocked {
        lassign $cut bx0 by0 bx1 by1
        foreach x [list $bx0 $bx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
        foreach y [list $by0 $by1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set xa [lindex $xs [expr {$i - 1}]]
        set xb [lindex $xs $i]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set ya [lindex $ys [expr {$j - 1}]]
            set yb [lindex $ys $j]
            set xm [expr {($xa + $xb) / 2.0}]
            set ym [expr {($ya + $yb) / 2.0}]
            set free 1
            foreach cut $blocked {
                lassign $cut bx0 by0 bx1 by1
                if {$xm > $bx0 && $xm < $bx1 && $ym > $by0 && $ym < $by1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
            }
        }
    }
    return $area
}

proc box_free {box blocked} {
    lassign $box x0 y0 x1 y1
    foreach cut $blocked {
        lassign $cut bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# ===============================================================
# Tiles
# ===============================================================
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns     [expr {int(ceil(double($core_width) / $pitch))}]
set rows        [expr {int(ceil(double($core_height) / $pitch))}]
set tile_width  [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $rows}]

set tiles {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$core xMin] + $column * $tile_width}]
        set y0 [expr {[$core yMin] + $row * $tile_height}]
        set x1 [expr {$column == $columns - 1 ? [$core xMax] : $x0 + $tile_width}]
        set y1 [expr {$row == $rows - 1 ? [$core yMax] : $y0 + $tile_height}]
        set tile_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        if {[free_area [list $x0 $y0 $x1 $y1] $blocked] >= $min_fraction * $tile_area} {
            lappend tiles [list $column $row $x0 $y0 $x1 $y1]
        }
    }
}

# ===============================================================
# Cells per group
# ===============================================================
# Each kind is repeated as often as the area ratio needs, counted against
# the cell area with the spares themselves
set set_area 0.0
set set_width 0
set set_loads 0
foreach {kind cell low high} $kinds {
    set master [$db findMaster $cell]
    set set_area  [expr {$set_area + double([$master getWidth]) * [$master getHeight]}]
    set set_width [expr {$set_width + [$master getWidth]}]
    incr set_loads [llength $low]
}
set tie_count  [expr {int(ceil(double($set_loads) / $tie_loads)) + 1}]
set tie_area   [expr {$tie_count * double([$tie_low getWidth]) * [$tie_low getHeight]}]
set set_width  [expr {$set_width + $tie_count * [$tie_low getWidth]}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set group_count [llength $tiles]
set repeat [expr {max(1, int(ceil($area_ratio * $cell_area / \
                                   ($group_count * ($set_area - $area_ratio * ($set_area + $tie_area))))))}]

# ===============================================================
# Groups
# ===============================================================
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

set regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Cells of a group in rows no wider than the limit: offsets, width, rows
proc pack {widths limit} {
    set offsets {}
    set x 0
    set row 0
    set widest 0
    foreach width $widths {
        if {$x > 0 && $x + $width > $limit} {
            set x 0
            incr row
        }
        lappend offsets [list $x $row]
        incr x $width
        set widest [expr {max($widest, $x)}]
    }
    return [list $offsets $widest [expr {$row + 1}]]
}

# Free spot for a footprint nearest the tile centre, on the row grid
proc free_spot {tile footprint_width footprint_height row_origin row_height step blocked} {
    lassign $tile column row x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best {}
    set best_distance {}
    for {set y [expr {$y0 + ($row_height - ($y0 - $row_origin) % $row_height) % $row_height}]} \
        {$y + $footprint_height <= $y1} {incr y $row_height} {
        for {set x $x0} {$x + $footprint_width <= $x1} {incr x $step} {
            if {![box_free [list $x $y [expr {$x + $footprint_width}] [expr {$y + $footprint_height}]] $blocked]} {
                continue
            }
            set distance [expr {abs($x + $footprint_width / 2 - $centre_x) + abs($y + $footprint_height / 2 - $centre_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

set placed_groups 0
set spare_area 0.0
foreach tile $tiles {
    lassign $tile column row

    # Cells and ties of the group
    set prefix spare_${column}_${row}
    set cells {}
    for {set copy 0} {$copy < $repeat} {incr copy} {
        set low_pins {}
        set high_pins {}
        foreach {kind cell low high} $kinds {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$copy]
            set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
            foreach pin $low  { lappend low_pins  [$inst findITerm $pin] }
            foreach pin $high { lappend high_pins [$inst findITerm $pin] }
            lappend cells $inst
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
            }
        }

        # At most tie_loads pins a tie cell
        set ties {}
        for {set first 0} {$first < [llength $low_pins]} {incr first $tie_loads} {
            lappend ties tielo $tie_low L_LO [lrange $low_pins $first [expr {$first + $tie_loads - 1}]]
        }
        lappend ties tiehi $tie_high L_HI $high_pins
        set tie_index 0
        foreach {kind master pin loads} $ties {
            set name ${prefix}_${kind}_${copy}_$tie_index
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $pin] connect $net
            foreach load $loads {
                $load connect $net
            }
            $net setDoNotTouch 1
            lappend cells $inst
            incr tie_index
        }
    }

    # The flops stay free for the clock tree builder
    foreach inst $cells {
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # Footprint folded into more rows until it fits the tile's free part
    set widths [lmap inst $cells {[$inst getMaster] getWidth}]
    set spot {}
    for {set fold 1} {$fold <= 8 && ![llength $spot]} {incr fold} {
        set limit [expr {max([tcl::mathfunc::max {*}$widths], $set_width / $fold)}]
        lassign [pack $widths $limit] offsets footprint_width footprint_rows
        set spot [free_spot $tile $footprint_width [expr {$footprint_rows * $row_height}] \
                      [$core yMin] $row_height [expr {8 * $site_width}] $blocked]
    }
    if {![llength $spot]} {
        error "spare_cells: tile $column $row has no free spot for its group"
    }
    lassign $spot group_x group_y
    foreach inst $cells offset $offsets {
        lassign $offset dx row_index
        $inst setLocation [expr {$group_x + $dx}] [expr {$group_y + $row_index * $row_height}]
        $inst setPlacementStatus PLACED
        if {[string match *_flop_* [$inst getName]]} {
            [$inst findITerm SCE] connect [nearest_scan_enable {*}[$inst getLocation] $scan_flops]
        }
    }

    # A group inside a region joins the region's group, or legalization
    # would push it out
    foreach entry $regions {
        lassign $entry group rx0 ry0 rx1 ry1
        if {$group_x >= $rx0 && $group_x < $rx1 && $group_y >= $ry0 && $group_y < $ry1} {
            foreach inst $cells {
                $group addInst $inst
            }
            break
        }
    }
    incr placed_groups
}

puts [format "spare_cells: %d groups of %d cells of each kind on %d x %d tiles, %.0f um2 of spares, %.2f%% of %.0f um2" \
          $placed_groups $repeat $columns $rows [expr {$spare_area / $dbu / $dbu}] \
          [expr {100.0 * $spare_area / ($cell_area + $spare_area + $placed_groups * $repeat * $tie_area)}] \
          [expr {($cell_area + $spare_area + $placed_groups * $repeat * $tie_area) / $dbu / $dbu}]]
