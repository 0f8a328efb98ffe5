# ---------------------------------------------------------------
# port_buffers.tcl : histogram port buffers into the ingest column
# ---------------------------------------------------------------
# Global placement keeps every cell outside a region that it does not
# belong to, and the buffers that the flow puts on the ports belong to
# none. The histogram ports' buffers would then stand in the east column,
# across the die from their pins and the ingest. Each joins the ingest's
# group here and moves next to its pin, where legalization keeps it.
set block [ord::get_db_block]
set group [$block findGroup ingest]
if {$group eq "NULL"} {
    error "port_buffers: no ingest group"
}
set region_box [lindex [[$group getRegion] getBoundaries] 0]

set moved 0
foreach port [get_ports {hist_t*}] {
    set bterm [$block findBTerm [get_name $port]]
    set net   [$bterm getNet]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        $group addInst $inst
        $inst setLocation [$region_box xMin] [expr {max([$region_box yMin], min($pin_y, [$region_box yMax] - [[$inst getMaster] getHeight]))}]
        incr moved
    }
}
if {!$moved} {
    error "port_buffers: no buffer found on a histogram port"
}
puts "port_buffers: $moved histogram port buffers joined the ingest column"
