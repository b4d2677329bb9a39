# Clock pins of core_clk, registers and SRAM macros, with the largest transition, and the net driver of each.
source [file join [file dirname [info script]] read_corner.tcl]
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set rows {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  lappend rows [list [get_property $pin slew_max] $pin]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$::env(COUNT) - 1}]] {
  lassign $row slew pin
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  puts [format "%6.1f ps  %-60s %-40s %d sinks" $slew [get_full_name $pin] [get_full_name $driver] \
    [expr {[llength [get_pins -of_objects $net]] - 1}]]
}
