# ---------------------------------------------------------------
# pins.tcl : top pins by edge as the specification places them
# ---------------------------------------------------------------
# North and south pins stay over the east column, next to control, BIST
# access and the root of the clock tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set east_start [expr {[[$block getCoreArea] xMax] / double($dbu) - $::env(TOP_EAST_COLUMN)}]
set die_right  [expr {[[$block getDieArea] xMax] / double($dbu)}]

set_io_pin_constraint -pin_names [get_ports {hist_tdata* hist_tvalid hist_tlast}] -region left:*

# rst_n masks hist_tready directly, so hist_tready faces the southern
# channel between the lanes, whose far end rst_n reaches first
set lane_master [[ord::get_db] findMaster $::env(LANE_MASTER)]
if {$lane_master eq "NULL"} {
    error "pins: no instance of the lane master $::env(LANE_MASTER)"
}
set lane_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $lane_master} {
        incr lane_count
    }
}
if {$lane_count < 2} {
    error "pins: $lane_count instances of $::env(LANE_MASTER), no channel between them"
}
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set core_top    [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set channel_top [expr {$core_top - ($lane_count - 1) * $lane_height - ($lane_count - 2) * $::env(TOP_LANE_CHANNEL)}]
set_io_pin_constraint -pin_names [get_ports hist_tready] \
    -region left:[expr {$channel_top - $::env(TOP_LANE_CHANNEL)}]-$channel_top
set_io_pin_constraint -pin_names [get_ports res_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {s_axil_* bist_*}] -region top:$east_start-$die_right
# rst_n enters every lane unregistered. TOP_RESET_PIN_SPAN, where set,
# keeps it within that many micrometres of the east column's west end,
# next to the lanes' east edges.
set bottom_pins {clk axil_clk rst_n axil_rst_n scan_en test_mode scan_in* scan_out*}
if {[info exists ::env(TOP_RESET_PIN_SPAN)]} {
    set bottom_pins [lsearch -all -inline -not -exact $bottom_pins rst_n]
    set_io_pin_constraint -pin_names [get_ports rst_n] \
        -region bottom:$east_start-[expr {$east_start + $::env(TOP_RESET_PIN_SPAN)}]
}
set_io_pin_constraint -pin_names [get_ports $bottom_pins] -region bottom:$east_start-$die_right
