set block [ord::get_db_block]

# MACRO CLOCKS
# Each SRAM is clocked by a buffer of its own, fed two levels above the leaf that clocks most of
# its input registers, so that it sees the edge with them and its 50 ps hold at FF costs few
# buffers. Hung on that leaf itself, the pin's 25 fF and the wire to the macro corner made it
# 40 ps late, and the hold cost up to five buffers per input.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# A register behind a clock gate counts at the gate's own clock pin, the sink of the tree.
proc ungated_leaf {net} {
  set walk $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$walk getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $net }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return $net }
    set walk [[$driver findITerm A] getNet]
    if {$walk eq "NULL"} { return $net }
  }
  return $net
}

# The gate that drives a macro's clock pin, if the macro has one.
proc macro_gate {clock_pin} {
  set net [$clock_pin getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set input_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*\.u_sram)\.(req_q|we_q|addr_q\[[0-9]+\]|wdata_q\[[0-9]+\])\$} $name -> wrapper]} {
    dict lappend input_registers $wrapper $inst
  }
}

set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_buffers {}
set macro_reach 45.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [string map {\\ {}} [$macro getName]]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  if {![dict exists $input_registers $wrapper]} {
    error "cts_repair: no input registers found for $name"
  }
  set leaves [dict create]
  foreach register [dict get $input_registers $wrapper] {
    dict incr leaves [[ungated_leaf [[$register findITerm CLK] getNet]] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_input [driver_input [$block findNet $leaf]]
  set branch [driver_input $leaf_input]

  # The buffer stands beside the branch buffer, or at most 45 um short of the clock pin. A longer
  # wire after it made the macro late again, and a longer branch stub skewed the tree.
  set clock_pin [$macro findITerm clk]
  foreach iterm [$leaf_input getITerms] {
    if {[$iterm isOutputSignal]} { set branch_buffer [$iterm getInst] }
  }
  lassign [$branch_buffer getLocation] branch_x branch_y
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set distance [expr {abs($branch_x - $pin_x) + abs($branch_y - $pin_y)}]
  set share [expr {min(1.0, $macro_reach * $dbu / max($distance, 1))}]
  set x [expr {int($pin_x + $share * ($branch_x - $pin_x))}]
  set y [expr {int($pin_y + $share * ($branch_y - $pin_y))}]

  # A macro with a gate of its own keeps it beside its clock pin, and the buffer feeds the gate.
  set gate [macro_gate $clock_pin]
  set buffer_name "[string map {. _ [ _ ] {}} $wrapper]_clock_buffer"
  set buffer [odb::dbInst_create $block $macro_buffer_master $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_out"]
  $net setSigType CLOCK
  if {$gate ne ""} {
    [$gate findITerm CLK] connect $net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    set gate_width [[$gate getMaster] getWidth]
    $gate setLocation [expr {$pin_x - 2 * $dbu - $gate_width}] [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
  } else {
    $clock_pin connect $net
  }
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer_name
  puts "cts_repair: $name from [$branch getName], above $leaf ([dict get $leaves $leaf] of [llength [dict get $input_registers $wrapper]] input registers)"
}
set_dont_touch [get_cells $macro_buffers]

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(BSC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONTROL CLOCK DELAY
# The ctrl_clk tree is two levels shallower than core_clk's, and paths between the clocks are
# timed as synchronous. Buffers ahead of it bring its mean latency at SS up to core_clk's, to
# spare hold buffers on every crossing. Each buffer adds about 25 ps at SS, so the chain stops
# within half of that.
set target [mean_clock_arrival core_clk slow]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port [$block findBTerm ctrl_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [$port_box xMin]
set y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]

set stages 0
set latency [mean_clock_arrival ctrl_clk slow]
while {$target - $latency > 12.5} {
  if {$stages == 12} {
    error "cts_repair: ctrl_clk is still [format %.1f [expr {$target - $latency}]] ps early after $stages buffers"
  }
  set buffer [odb::dbInst_create $block $delay_master "ctrl_clk_delay_$stages"]
  set net [odb::dbNet_create $block "ctrl_clk_delayed_$stages"]
  $net setSigType CLOCK
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x [expr {$y - $stages * $row_height}]
  $buffer setPlacementStatus PLACED
  incr stages
  estimate_parasitics -placement
  set latency [mean_clock_arrival ctrl_clk slow]
}
if {$stages} {
  set_dont_touch [get_cells ctrl_clk_delay_*]
}
puts [format "cts_repair: %d buffers ahead of ctrl_clk, mean latency %.1f ps against %.1f ps for core_clk" \
  $stages $latency $target]

# CLOCK TRUNK RULE
# Trunk and branch nets, those that drive clock buffers alone, are routed at twice the spacing,
# so that their long wires see less coupling. Leaf nets at the registers and the macro clock
# nets keep the default rule, to leave the rows' tracks free.
create_ndr -name CLOCK_TRUNK -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk && $loads > 0} {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
    incr trunk_nets
  }
}
puts "cts_repair: $trunk_nets clock trunk and branch nets on the double-spacing rule"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
