# ---------------------------------------------------------------
# pins.tcl : lane pins, histogram writes west and the rest east
# ---------------------------------------------------------------
set west_pins [get_ports hist_wr_*]
set east_pins {}
foreach port [get_ports *] {
    if {![string match hist_wr_* [get_name $port]]} {
        lappend east_pins $port
    }
}

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
