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
set_io_pin_constraint -pin_names [get_ports {clk axil_clk rst_n axil_rst_n scan_en test_mode scan_in* scan_out*}] \
    -region bottom:$east_start-$die_right
