source [file join [file dirname [info script]] read_placed.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# ECO CELLS
# Every cell that the ECO added is highlighted. The second picture is cut to their box.
set cells [open $::env(CELLS)]
set box {}
while {[gets $cells line] >= 0} {
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_image: no instance $name" }
  gui::highlight_inst [$inst getName] 0
  set bbox [$inst getBBox]
  if {$box eq ""} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
}
close $cells

gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 2400 $::env(IMAGE)

gui::set_display_controls "Layers/*" visible false
lassign $box x0 y0 x1 y1
set margin [expr {5 * $dbu}]
set zoom [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
save_image -area $zoom -width 1600 [file rootname $::env(IMAGE)]_eco_cells.png
exit
