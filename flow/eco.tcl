set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# DATABASE
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach stem [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$stem
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set start_insts {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts "eco: [dict size $start_insts] cells before the ECO, fillers aside"

# GLOBAL ROUTING
# The router's settings of the flow, and its incremental mode, which follows every net that
# the ECO changes from here on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

# FILLERS OUT
remove_fillers

# NETLIST PATCH
# The patch names nets by their database names. Every pin that it connects is first taken off
# its old net, and the nets so left are kept for the sweep below.
namespace eval eco {
  variable released {}

  proc net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
  }

  proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
  }

  proc inst {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    return [odb::dbInst_create [ord::get_db_block] $cell $name]
  }

  proc connect {inst pin net} {
    variable released
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend released $old
    }
    $iterm connect $net
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }

  proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
    return $count
  }
}

source $::env(PATCH_TCL)
puts "eco: [llength $eco_new_insts] new gates, [llength $eco_new_registers] new registers,\
  [llength $eco_rewired] registers take a new D net"

# SWEEP
# Gates left driving nothing are removed, back through their inputs, with the nets they drove.
set removed {}
set work $eco::released
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}] || [eco::loads $net] > 0} continue
  set source [eco::driver $net]
  if {$source eq ""} continue
  set inst [$source getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} continue
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco::loads [$iterm getNet]] > 0} {
      incr outputs
    }
  }
  if {$outputs} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  lappend work {*}$inputs
}
set removed_file [open $::env(REMOVED) w]
foreach entry $removed { puts $removed_file [join $entry " "] }
close $removed_file
puts "eco: [llength $removed] gates removed"

# SCAN AND CLOCK
# A new register becomes a scan flop just before its nearest scan flop on the shortest core_clk
# chain, with that flop's scan enable, so that the core chains stay within one flop of each
# other. Its clock is the nearest core_clk leaf buffer.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each new cell starts at the mean place of the placed cells it shares nets with. Three passes
# let cells that touch only new cells follow those.
set new_cells [concat $eco_new_insts $eco_new_registers]
foreach pass {1 2 3} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} continue
        lassign [center $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

set chains {}
set chain_file [open $::env(CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line " "] chain position inverts clock name
  dict lappend chains $chain [list $name $inverts $clock]
}
close $chain_file

set leaf_buffers {}
foreach {chain entries} $chains {
  foreach entry $entries {
    lassign $entry name inverts clock
    if {$clock ne "core_clk"} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set source [eco::driver $net]
    if {$source ne ""} { dict set leaf_buffers [[$source getInst] getName] $net }
  }
}

foreach flop $eco_new_registers {
  set here [center $flop]
  set shortest ""
  foreach {chain entries} $chains {
    if {[lindex $entries 0 2] ne "core_clk"} continue
    if {$shortest eq "" || [llength $entries] < $shortest} { set shortest [llength $entries] }
  }
  set best ""
  foreach {chain entries} $chains {
    if {[llength $entries] != $shortest} continue
    set position 0
    foreach entry $entries {
      lassign $entry name inverts clock
      if {$clock eq "core_clk"} {
        set gap [distance $here [center [$block findInst $name]]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $chain $position $name] }
      }
      incr position
    }
  }
  lassign $best gap chain position name
  set next [$block findInst $name]
  set si_net [[$next findITerm SI] getNet]
  eco::connect $flop SI $si_net
  eco::connect $flop SE [[$next findITerm SE] getNet]
  set link [[$flop findITerm QN] getNet]
  eco::connect $next SI $link
  set entries [dict get $chains $chain]
  dict set chains $chain [linsert $entries $position [list [$flop getName] 1 core_clk]]

  set leaf ""
  foreach {buffer net} $leaf_buffers {
    set gap [distance $here [center [$block findInst $buffer]]]
    if {$leaf eq "" || $gap < [lindex $leaf 0]} { set leaf [list $gap $net] }
  }
  eco::connect $flop CLK [lindex $leaf 1]
  puts [format "eco: %s on chain %d before %s, clock %s" [$flop getName] $chain $name \
    [[lindex $leaf 1] getName]]
}

set chain_file [open $::env(CHAINS_OUT) w]
puts $chain_file "# chain position inverts clock instance"
foreach {chain entries} $chains {
  set position 0
  foreach entry $entries {
    lassign $entry name inverts clock
    puts $chain_file "$chain $position $inverts $clock $name"
    incr position
  }
}
close $chain_file

# TAPS
# A net of release 1.0 that a new cone taps gets the new cone's wire too. Where the net carries
# a path of under 120 ps setup slack at SS, the new loads go behind a buffer at the net's driver,
# so that the old path sees one short stub.
estimate_parasitics -placement
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tap_buffers {}
set tapped {}
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[string match "$eco_prefix*" [$net getName]]} continue
    dict lappend tapped [$net getName] $iterm
  }
}
foreach {name loads} $tapped {
  set net [$block findNet $name]
  set source [eco::driver $net]
  if {$source eq ""} continue
  set driver_inst [$source getInst]
  if {[$driver_inst getMaster] eq "NULL" || ![$driver_inst isPlaced]} continue
  set pin [get_pins -quiet "[$driver_inst getName]/[[$source getMTerm] getName]"]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 120.0} continue
  set buffer [odb::dbInst_create $block $buffer_master "${eco_prefix}_tap_[llength $tap_buffers]"]
  set stub [odb::dbNet_create $block "${eco_prefix}_tap_net_[llength $tap_buffers]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $stub
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $stub
  $buffer setLocation {*}[center $driver_inst]
  $buffer setPlacementStatus PLACED
  lappend tap_buffers $buffer
}
lappend eco_new_insts {*}$tap_buffers
set new_cells [concat $eco_new_insts $eco_new_registers]
puts "eco: [llength $tap_buffers] tapped nets of under 120 ps slack take their new loads behind a buffer"

global_connect

# PLACEMENT
# Every cell of the routed database is held where it is, and the new cells are legalized
# into free sites near their start.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose


# REPAIR
# Slew, capacitance, setup and hold are repaired on the nets that the ECO touched alone. Every other
# net and cell is marked dont_touch for the repair.
set changed_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ne "CLK"} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach inst $eco_rewired {
  dict set changed_nets [[[$inst findITerm D] getNet] getName] 1
}
proc open_to_repair {block start_insts changed_nets} {
  set_dont_touch [get_nets *]
  set_dont_touch [get_cells *]
  foreach name [dict keys $changed_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} { unset_dont_touch $net }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} { unset_dont_touch [get_cells [$inst getName]] }
  }
}
open_to_repair $block $start_insts $changed_nets
puts "eco: [dict size $changed_nets] nets open to repair"

estimate_parasitics -placement
repair_design
# Nets of release 1.0 that the new cones tap carry paths of that release too. The margin keeps
# those paths at the release's worst slack (+73.8 ps at SS), not just above zero.
repair_timing -setup -setup_margin 0.080 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.005
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
detailed_placement
check_placement -verbose
foreach inst $held { $inst setPlacementStatus PLACED }

# ROUTING
# Only the nets whose pins changed lose their wires and get new ones.
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] 1 }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

# REPAIR ON GLOBAL ROUTES
# Placement parasitics miss the detours of the new wires, so setup and hold are repaired once
# more on the global routes, again on the touched nets alone.
estimate_parasitics -global_routing
global_route -start_incremental
foreach inst $held { $inst setPlacementStatus FIRM }
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ne "CLK"} {
      dict set changed_nets [$net getName] 1
    }
  }
}
open_to_repair $block $start_insts $changed_nets
repair_timing -setup -setup_margin 0.080 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.010
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
detailed_placement
check_placement -verbose
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECK
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    lassign [dict get $start_insts $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
  }
}
puts "eco: $moved cells of the routed database moved"
if {$moved} { error "eco: cells of the routed database moved" }

set added_file [open $::env(ADDED) w]
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_insts [$inst getName]] && ![string match FILLER* $master]} {
    puts $added_file "[$inst getName] $master"
    incr added
  }
}
close $added_file
puts "eco: $added cells added, fillers aside"

write_db $::env(ECO_ODB)
