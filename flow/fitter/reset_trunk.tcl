# ---------------------------------------------------------------
# reset_trunk.tcl : lanes' reset pins on a trunk of their own
# ---------------------------------------------------------------
# rst_n reaches the lanes with the port's 40% already spent, and the
# repair put the lanes' pins at the end of the top's own reset tree,
# 0.8 ns from the port, where flat timing missed by 0.095 ns at the slow
# corner. A buffer beside the port drives the lanes' pins alone, so that
# repair builds that net as a trunk for them and apart from the top's
# registers.
set block  [ord::get_db_block]
set port   [$block findBTerm rst_n]
set root   [$port getNet]
set master [[ord::get_db] findMaster sg13g2_buf_16]

set lane_master $::env(LANE_MASTER)
set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lane_pins [$inst findITerm rst_n]
    }
}
if {[llength $lane_pins] == 0} {
    error "reset_trunk: no rst_n pin on an instance of the lane master $lane_master"
}

set trunk  [odb::dbNet_create $block lane_reset_trunk]
set buffer [odb::dbInst_create $block $master lane_reset_buffer]
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $trunk
foreach iterm $lane_pins {
    $iterm disconnect
    $iterm connect $trunk
}

set box [$port getBBox]
$buffer setLocation [expr {[$box xMin]}] [expr {[$box yMax] + 4 * [$block getDbUnitsPerMicron]}]
$buffer setPlacementStatus PLACED
global_connect
puts "reset_trunk: [llength $lane_pins] lane reset pins on their own trunk"
