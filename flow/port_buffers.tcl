# Timing-driven global placement can take out an input port's buffer while it repairs, and
# sign-off wants a buffer between every port and the logic. A port that drives a gate directly
# gets a buffer of the kind that port buffering puts in, at that gate, ahead of the resizer's
# repair. A port into a single inverter (the scan ports) is left to the later repairs, which
# have made that a buffer in every layout so far.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set rebuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue

  set bare ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} $master]} {
      set bare [$iterm getInst]
      break
    }
  }
  if {$bare eq ""} continue

  lassign [$bare getLocation] x y
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend rebuffered [$bterm getName]
}
puts "port_buffers: [llength $rebuffered] input ports buffered again: $rebuffered"
