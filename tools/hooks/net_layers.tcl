# ---------------------------------------------------------------
# net_layers.tcl : routing layers for nets that a flow script names
# ---------------------------------------------------------------
# The caller sets ::net_layers (a range such as Metal4-Metal5) and
# ::net_layer_nets. The router and the repairs keep these nets, and the
# buffers' nets behind them, to that range.
set nets [get_nets $::net_layer_nets]
if {[llength $nets] != [llength $::net_layer_nets]} {
    error "net_layers: [llength $::net_layer_nets] nets named, [llength $nets] found"
}
set_net_routing -layers $::net_layers $nets
puts "net_layers: [llength $nets] nets kept to $::net_layers"
