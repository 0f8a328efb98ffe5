# ---------------------------------------------------------------
# read_lib.tcl : a timing view read back by the timer
# ---------------------------------------------------------------
if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
    puts "read_lib: FAIL $message"
    exit 1
}

set cells [get_lib_cells -quiet */$::env(VIEW_CELL)]
if {[llength $cells] != 1} {
    puts "read_lib: FAIL $::env(VIEW_LIB) holds [llength $cells] cells named $::env(VIEW_CELL)"
    exit 1
}
set pins [get_lib_pins -quiet -of_objects $cells]
puts "read_lib: PASS $::env(VIEW_CELL) read from $::env(VIEW_LIB), [llength $pins] pins and buses"
