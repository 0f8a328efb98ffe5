# ---------------------------------------------------------------
# pins.tcl : top pins by edge as the specification places them
# ---------------------------------------------------------------
# North and south pins stay over the east column, next to control, BIST
# access and the root of the clock tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set east_start [expr {[[$block getCoreArea] xMax] / double($dbu) - $::env(TOP_EAST_COLUMN)}]
set die_right  [expr {[[$block getDieArea] xMax] / double($dbu)}]

set_io_pin_constraint -pin_names [get_ports hist_*] -region left:*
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
