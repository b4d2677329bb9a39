# Clock arrival and slack at every sink of one clock net, at one corner.
source [file join [file dirname [info script]] read_corner.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc pin_slack {pin kind} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    return "-"
  }
  set slack [get_property $found $kind]
  return [expr {$slack eq "INF" || $slack > 1e6 ? "-" : [format %.1f $slack]}]
}

set net [$block findNet $::env(LEAF)]
if {$net eq "NULL"} {
  error "leaf_sinks: no net $::env(LEAF)"
}
puts [format "%-44s %-6s %8s %8s %8s %8s" sink corner arrival hold_D hold_SI setup_D]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [[$iterm getInst] getName]
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $inst/[[$iterm getMTerm] getName]]]
  set arrival "-"
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $line -> clock early late]} {
      set arrival [format %.1f [expr {($early + $late) / 2}]]
    }
  }
  puts [format "leaf %-39s %-6s %8s %8s %8s %8s" $inst $::env(CORNER) $arrival \
    [pin_slack $inst/D slack_min] [pin_slack $inst/SI slack_min] [pin_slack $inst/D slack_max]]
}
