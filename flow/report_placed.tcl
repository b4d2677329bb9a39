source [file join [file dirname [info script]] read_placed.tcl]
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
puts "\nSETUP AT SS"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "\nHOLD AT SS"
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# LEGALITY
puts "\nPLACEMENT CHECK"
check_placement -verbose

# AREA AND FLAVOURS
puts "\nAREA"
report_design_area
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
set spares 0
set spare_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
  incr total
}
foreach flavour {L R SL other} {
  puts [format "cells %-5s %6d  %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts "cells total $total"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "cells spare %d, %.1f um2, apart from the counts above" $spares [expr {$spare_area / double($dbu * $dbu)}]]
