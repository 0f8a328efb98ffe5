# ---------------------------------------------------------------
# pdn.tcl : lane supply grid, TopMetal1 straps as its pins
# ---------------------------------------------------------------

# ===============================================================
# Supply nets
# ===============================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Core grid
# ===============================================================
# The TopMetal1 straps run the lane's full height and are its supply
# pins. The top places its own straps on the same pitch and offset.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid lane -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary

add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# ===============================================================
# SRAM grid
# ===============================================================
# Metal5 straps cross the SRAMs' upright Metal4 supply pins. VDD! lies in
# the lower third of the macro and VDDARRAY! above it, so a 20 um pitch
# puts straps of both nets over both.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 4.00 -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
