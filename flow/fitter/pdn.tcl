# ---------------------------------------------------------------
# pdn.tcl : top supply grid on the lanes' strap pitch
# ---------------------------------------------------------------

# ===============================================================
# Supply nets
# ===============================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Lane supply pins
# ===============================================================
# The top's TopMetal1 straps must lie exactly on the lanes' own, which
# are the lanes' supply pins, so the offset comes from the first full
# height ground strap of the northern lane.
set strap_width 2.20
set strap_pitch 75.60

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lane_master $::env(LANE_MASTER)
set lane  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        set lane $inst
        break
    }
}
if {$lane eq ""} {
    error "pdn: no instance of the lane master $lane_master"
}
set master [$lane getMaster]
set ground_straps {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "GROUND"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] == [$master getHeight]} {
                lappend ground_straps [$box xMin]
            }
        }
    }
}
if {![llength $ground_straps]} {
    error "pdn: $lane_master has no TopMetal1 ground strap"
}
set first_strap [lindex [lsort -integer $ground_straps] 0]
set strap_left [expr {([lindex [$lane getLocation] 0] + $first_strap) / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($strap_left - $core_left, $strap_pitch) + $strap_width / 2}]

# ===============================================================
# Core grid
# ===============================================================
# The ring in the die margin ties the straps over the lanes to those of
# the columns on Metal5, since the lanes fill the core from its south
# edge to its north edge and leave no room inside for a tie.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid top -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 3.0

add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -starts_with GROUND -extend_to_core_ring

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
