# An empty setting counts as unset, since make hands its command-line settings on empty too.
proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(IR_DIR)
set corner [expr {[given IR_CORNER] ? $::env(IR_CORNER) : "TT"}]
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]     ;# the kit's corner voltages

# LIBRARIES
# One corner alone: with the fast views loaded beside the slow ones, Liberty's power at the
# default activity comes out higher on some adder cells.
foreach vt {LVT RVT SLVT} {
  foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$stem
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# LAYOUT
# A saved step of the flow comes as its database, a final layout as DEF.
if {[given ODB]} {
  set layout $::env(ODB)
  read_db $layout
} else {
  set layout $::env(DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# GRID
# IR_GRID lays the supply straps afresh from another grid script, so that two grids can be
# compared on one placement.
if {[given IR_GRID]} {
  source $::env(IR_GRID)
  pdngen -ripup
  pdngen
}

# PARASITICS
# The grid's resistances are the layer values of the platform's RC script, as in the flow.
source $platform/setRC.tcl
if {[given SPEF]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# POWER
# Without a table every cell takes Liberty's power at the default activity, as in the flow's own
# report. A table (sign-off's power/instances.tsv) gives every instance its total power in watts,
# in the last column, and must have been made on this very layout.
set listed [dict create]
set power_text "Liberty at the default activity"
if {[given IR_POWER]} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set table [open $::env(IR_POWER)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $names [lindex $fields 0]]} {
      error "ir_drop: $::env(IR_POWER) names [lindex $fields 0], which the layout does not hold"
    }
    dict set listed [dict get $names [lindex $fields 0]] [lindex $fields end]
  }
  close $table
  if {[dict size $listed] != [dict size $names]} {
    error "ir_drop: $::env(IR_POWER) lists [dict size $listed] of the layout's [dict size $names] instances"
  }
  dict for {inst watts} $listed {
    if {$watts > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
  set power_text "the table $::env(IR_POWER)"
}

# The SRAM view states only the clock and pin energies and leakage, so each macro gets a fixed
# power on top for its array.
if {[given IR_MACRO_MW]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[dict exists $listed $inst]} {
      set watts [dict get $listed $inst]
    } else {
      set watts [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts + $::env(IR_MACRO_MW) / 1000.0}]
  }
  append power_text ", $::env(IR_MACRO_MW) mW added to each macro"
}

# SOURCES
# Without a file of sources the solver feeds a net over the whole of its block pins, the M7
# straps, whatever -source_type says. IR_FEED_PITCH puts the sources instead at points that far
# apart along each strap, as a top-level grid that crosses the straps would, and IR_FEED_STRAPS
# keeps every Nth strap of each net.
set feed_every [expr {[given IR_FEED_STRAPS] ? $::env(IR_FEED_STRAPS) : 1}]
set source_text "the whole of the block's supply pins"
if {[given IR_FEED_PITCH]} {
  set source_text "points $::env(IR_FEED_PITCH) um apart along one strap in $feed_every of each net"
}

proc write_sources {net volts path pitch every} {
  global block dbu
  set file [open $path w]
  set index 0
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [$pin getBoxes]] {
        if {$index % $every == 0} {
          set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
          set size [expr {[$box getDX] / $dbu}]
          for {set y [expr {[$box yMin] / $dbu + $pitch / 2.0}]} {$y < [$box yMax] / $dbu} \
              {set y [expr {$y + $pitch}]} {
            puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          }
        }
        incr index
      }
    }
  }
  close $file
}

# WORST NODE
# The pin with the lowest voltage on VDD and the highest on VSS.
proc worst_node {path ground} {
  set file [open $path]
  gets $file
  set worst ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {$worst eq "" || ($ground ? $volts > [lindex $worst end] : $volts < [lindex $worst end])} {
      set worst $fields
    }
  }
  close $file
  return $worst
}

proc nearest_macro {x y} {
  global block dbu
  set best {"" 1e9}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] / $dbu - $x, 0, $x - [$box xMax] / $dbu)}]
    set dy [expr {max([$box yMin] / $dbu - $y, 0, $y - [$box yMax] / $dbu)}]
    if {hypot($dx, $dy) < [lindex $best 1]} {
      set best [list [string map {\\ {}} [$inst getName]] [expr {hypot($dx, $dy)}]]
    }
  }
  return $best
}

# ANALYSIS
set summary [open $out_dir/ir_drop.txt w]
puts $summary "Written by flow/ir_drop.tcl from $layout at $corner ($supply V)."
puts $summary "Power: $power_text. Sources: $source_text."
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set options {}
  if {[given IR_FEED_PITCH]} {
    write_sources $net $volts $out_dir/$net.vsrc $::env(IR_FEED_PITCH) $feed_every
    lappend options -vsrc $out_dir/$net.vsrc
  }
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv {*}$options

  lassign [worst_node $out_dir/$net.voltage.csv [expr {$net eq "VSS"}]] inst pin layer x y worst
  set drop [expr {abs($volts - $worst)}]
  lassign [nearest_macro $x $y] macro distance
  set line [format "%s %.2f%% %.2f mV at %s %s (%.3f, %.3f), %.1f um from %s" $net \
    [expr {100.0 * $drop / $supply}] [expr {1000.0 * $drop}] [string map {\\ {}} $inst] $layer $x $y \
    $distance $macro]
  puts "IR $line"
  puts $summary $line
}
close $summary
