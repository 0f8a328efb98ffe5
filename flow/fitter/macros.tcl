# ---------------------------------------------------------------
# macros.tcl : lanes stacked north to south between the columns
# ---------------------------------------------------------------
# Lane 0 is the northern one. The lanes sit east of the ingest column and
# its channel, with a wider channel between neighbours.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top  [expr {[$core yMax] / double($dbu)}]
set west      $::env(TOP_WEST_COLUMN)
set channel   $::env(TOP_CHANNEL)
set between   $::env(TOP_LANE_CHANNEL)

set lane_master $::env(LANE_MASTER)
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            error "macros: no lane number in [$inst getName]"
        }
        lappend lanes [list $index $inst]
    }
}
if {![llength $lanes]} {
    error "macros: no instance of the lane master $lane_master"
}

set lane_x [expr {$core_left + $west + $channel}]
foreach entry [lsort -integer -index 0 $lanes] {
    lassign $entry index inst
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set lane_y [expr {$core_top - ($index + 1) * $height - $index * $between}]
    place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
