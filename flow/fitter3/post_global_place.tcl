# ---------------------------------------------------------------
# post_global_place.tcl : port buffers, reset trunks, spares, scan
# ---------------------------------------------------------------
set derivative_dir [file dirname [file normalize [info script]]]
set common_dir     [file join [file dirname $derivative_dir] common]
source [file join [file dirname $derivative_dir] fitter port_buffers.tcl]
source [file join $derivative_dir reset_trunk.tcl]
source [file join $common_dir ready_mask.tcl]
source [file join $common_dir spare_cells.tcl]
source [file join $common_dir scan_chains.tcl]
source [file join $derivative_dir scan_port_buffers.tcl]
