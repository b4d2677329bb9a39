# The routed wires of the changed nets go into the ECO database, which otherwise is the base's.
source $::env(FLOW_DIR)/eco2_wires.tcl
read_db $::env(PATCHED_ODB)
set block [ord::get_db_block]
puts "eco2_load: [load_wires $::env(WIRES) $block] wires loaded"

set channel [open $::env(TOUCHED)]
foreach name [split [string trim [read $channel]] \n] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco2_load: net $name has no wire"
  }
}
close $channel
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
