# MACRO CLOCK PINS
# The SRAM clock pins come off before the tree is built, or the tree builder gives the SRAMs a
# tree of their own, clocked well ahead of the flops. cts_repair.tcl puts them back.
# A macro behind a clock gate of its own keeps the gate, and the gate's clock pin comes off instead.
set block [ord::get_db_block]
set detached 0
set gates_detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "macro_clocks_off: [$inst getName] has no connected clock pin"
  }
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    [$gate findITerm CLK] disconnect
    incr gates_detached
  } else {
    $clock_pin disconnect
    incr detached
  }
}
puts "macro_clocks_off: $detached macro clock pins and $gates_detached macro gate clock pins detached"

# TREE WIRES
# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
