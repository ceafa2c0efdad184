# layout pictures for the run records: openroad -gui with QT_QPA_PLATFORM=offscreen
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {[lindex $area 2] / 900.0}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution $resolution $::env(PICTURE_DIR)/layout.png

# the congestion heat map needs the global router's grid in this session
if {[info exists ::env(PICTURE_CONGESTION)]} {
  source [file join [file dirname [info script]] fastroute.tcl]
  pin_access
  global_route -congestion_iterations 30 -allow_congestion
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -area $area -resolution $resolution $::env(PICTURE_DIR)/congestion.png
}
