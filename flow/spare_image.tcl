source [file join [file dirname [info script]] read_placed.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# SPARE GROUPS
# Every spare cell is highlighted over the cells, with the routing hidden.
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {$count == 0} {
  error "spare_image: no spare cells in $::env(DEF)"
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width 2400 $::env(IMAGE)
puts "spare_image: $count spare cells highlighted in $::env(IMAGE)"
exit
