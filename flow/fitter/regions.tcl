# ---------------------------------------------------------------
# regions.tcl : ingest west, control and BIST access north-east
# ---------------------------------------------------------------
# The solver, sequencer and result output are left free, since only the
# east column has room for them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set west  [expr {round($::env(TOP_WEST_COLUMN) * $dbu)}]
set east  [expr {round($::env(TOP_EAST_COLUMN) * $dbu)}]

# Cells of the units whose instance name matches the pattern
proc unit_cells {block pattern} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc make_region {block name type box cells} {
    if {![llength $cells]} {
        error "regions: no cells for $name"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "regions: [llength $cells] cells in $name"
}

# The macro placer soft-blocks the narrow column between the die edge and
# the lanes as a notch. The ingest needs exactly that column, so those
# blockages are taken out again.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMax] <= [$core xMin] + $west + round($::env(TOP_CHANNEL) * $dbu)} {
        odb::dbBlockage_destroy $blockage
    }
}

# Ingest column, full height and up to the lanes. It keeps the cells of
# the east column out, since the placer would otherwise fill its free
# rows with them and their nets would cross the whole die.
set ingest_east [expr {[$core xMin] + $west + round($::env(TOP_CHANNEL) * $dbu)}]
set ingest_box  [list [$core xMin] [$core yMin] $ingest_east [$core yMax]]
make_region $block ingest INCLUSIVE $ingest_box [unit_cells $block u_ingest/*]

# Control and BIST access under their pins, sized at 50% density
set corner_cells [concat [unit_cells $block u_control/*] [unit_cells $block u_bist*/*]]
set corner_area 0
foreach inst $corner_cells {
    set master [$inst getMaster]
    set corner_area [expr {$corner_area + double([$master getWidth]) * [$master getHeight]}]
}
set corner_height [expr {round($corner_area / 0.5 / $east)}]
set corner_box [list [expr {[$core xMax] - $east}] [expr {[$core yMax] - $corner_height}] [$core xMax] [$core yMax]]
make_region $block control INCLUSIVE $corner_box $corner_cells

# Channels between the lanes, open to buffers only. The clock and the nets
# between the ingest and the east column cross the die there.
set lane_master $::env(LANE_MASTER)
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lanes [$inst getBBox]
    }
}
if {![llength $lanes]} {
    error "regions: no instance of the lane master $lane_master"
}
set lanes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lanes]
for {set index 1} {$index < [llength $lanes]} {incr index} {
    set below [lindex $lanes [expr {$index - 1}]]
    set above [lindex $lanes $index]
    set channel [odb::dbBlockage_create $block [$below xMin] [$below yMax] [$above xMax] [$above yMin]]
    $channel setSoft
}
puts "regions: [expr {[llength $lanes] - 1}] channels kept for buffers"
