# ---------------------------------------------------------------
# spare_fix.tcl : spare cells fixed once legalized
# ---------------------------------------------------------------
# The legalizations after the clock tree and the repairs moved a group
# out of a narrow tile above an SRAM, so the spares keep their places
# from detailed placement on.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
if {!$fixed} {
    error "spare_fix: no spare cells"
}
puts "spare_fix: $fixed spare cells fixed"
