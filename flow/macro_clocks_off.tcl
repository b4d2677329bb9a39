# MACRO CLOCK PINS
# The SRAM clock pins come off before the tree is built, or the tree builder gives the SRAMs a
# tree of their own, clocked well ahead of the flops. cts_repair.tcl puts them back.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "macro_clocks_off: [$inst getName] has no connected clock pin"
  }
  $clock_pin disconnect
  incr detached
}
puts "macro_clocks_off: $detached macro clock pins detached"

# TREE WIRES
# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
