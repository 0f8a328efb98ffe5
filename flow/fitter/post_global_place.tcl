# ---------------------------------------------------------------
# post_global_place.tcl : port buffers, reset trunks, spares, scan
# ---------------------------------------------------------------
set level  [file dirname [file normalize [info script]]]
set common [file join [file dirname $level] common]
source [file join $level port_buffers.tcl]
source [file join $level reset_trunk.tcl]
source [file join $common ready_mask.tcl]
source [file join $common spare_cells.tcl]
source [file join $common scan_chains.tcl]
