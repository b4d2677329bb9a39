source [file join [file dirname [info script]] read_placed.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# USED SPARES AND CHANGED NETS
# Spares that the net list uses in group 0 (bright), the changed nets in group 1, over the cells
# with every other wire hidden. The picture is cut to their box.
set box {}
proc grow {bbox} {
  global box
  if {$box eq ""} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    return
  }
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
    [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
}

set channel [open $::env(NETS)]
set used {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set name [lindex $line 0]
  if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
    lappend used $name
    gui::highlight_inst $name 0
    grow [[$block findInst $name] getBBox]
  }
}
close $channel

set channel [open $::env(TOUCHED)]
set nets [split [string trim [read $channel]] \n]
close $channel
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco2_image: no net $name"
    exit 1
  }
  if {[regexp {^spare_[0-9]+_lo$} $name]} continue
  gui::highlight_net $name 1
  foreach iterm [$net getITerms] {
    grow [[$iterm getInst] getBBox]
  }
}

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
lassign $box x0 y0 x1 y1
set margin [expr {3 * $dbu}]
set zoom [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
save_image -area $zoom -width 2000 $::env(IMAGE)
puts "eco2_image: [llength $used] used spares and [llength $nets] changed nets in $::env(IMAGE)"
exit
