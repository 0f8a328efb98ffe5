# ---------------------------------------------------------------
# read_lef.tcl : an abstract read back by the router
# ---------------------------------------------------------------
if {[catch {
    read_lef -tech $::env(VIEW_TECH_LEF)
    read_lef -library $::env(VIEW_LEF)
} message]} {
    puts "read_lef: FAIL $message"
    exit 1
}

set master [[ord::get_db] findMaster $::env(VIEW_CELL)]
if {$master eq "NULL"} {
    puts "read_lef: FAIL no macro $::env(VIEW_CELL) in $::env(VIEW_LEF)"
    exit 1
}
set width  [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "read_lef: PASS $::env(VIEW_CELL) read, [llength [$master getMTerms]] pins, $width x $height um"
