# ---------------------------------------------------------------
# scan_port_buffers.tcl : lane scan input buffers beside their pins
# ---------------------------------------------------------------
# The lanes' scan inputs leave the south edge for the lanes' east edges,
# up to 1.7 mm away, and global placement puts each port's buffer at the
# far end, next to its lane. The wire from the pin to that buffer's gate
# then broke the antenna rule at global routing. Each buffer moves next
# to its pin, where it drives the long wire itself.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach port [get_ports {scan_in*}] {
    set bterm [$block findBTerm [get_name $port]]
    set box   [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        $inst setLocation [$box xMin] [expr {[$box yMax] + 4 * $micron}]
        incr moved
    }
}
if {!$moved} {
    error "scan_port_buffers: no buffer found on a scan input"
}
puts "scan_port_buffers: $moved scan input buffers moved beside their pins"
