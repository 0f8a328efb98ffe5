# ---------------------------------------------------------------
# post_global_place.tcl : lane spare cells and scan chains
# ---------------------------------------------------------------
set common [file join [file dirname [file dirname [file normalize [info script]]]] common]
source [file join $common spare_cells.tcl]
source [file join $common scan_chains.tcl]
