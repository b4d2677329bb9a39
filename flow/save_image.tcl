source [file join [file dirname [info script]] read_placed.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area $area -width 2400 $::env(IMAGE)
exit
