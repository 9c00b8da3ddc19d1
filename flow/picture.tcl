# Layout picture of a database, for the README

if {[catch {

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {double([$die yMax]) / $dbu / 900}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
# Routed wires are too dense to draw at this scale
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "0"} {
  gui::set_display_controls "Nets/*" visible false
} else {
  gui::set_display_controls "Nets/*" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
# Single cells are too small to draw at this scale, so the placement density map shows them
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)

} message]} {
  puts stderr "picture.tcl: $message"
  exit 1
}
exit
