# ---------------------------------------------------------------
# picture.tcl : layout picture of one level from its DEF
# ---------------------------------------------------------------
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
# The window stays open after an error, so every error ends the session
if {[catch {read_def $::env(PICTURE_DEF)} message]} {
    puts "picture: $message"
    exit 1
}

# Fill cells hide the placement, and the signal nets the floorplan
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# The whole die at 1200 pixels across. Without an area the image is
# drawn at full resolution, which is too large to write.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1200 $::env(PICTURE_PNG)
exit
