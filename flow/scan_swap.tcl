namespace eval scan_swap {
  # Drop a net and its tie cell once the net feeds nothing.
  proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} return
      set driver $iterm
    }
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# FLOPS TO SWAP
# The reset synchronizers stay plain: they sample an asynchronous pin and must not join a chain.
set synchronizer {^u_(core|ctrl)_rst_sync[./]}
set swaps {}
set kept {}
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    if {[regexp $synchronizer [$inst getName]]} {
      lappend kept [$inst getName]
    } else {
      lappend swaps [list $inst SDFH${drive}_$flavour]
    }
  } elseif {[regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master]} {
    lappend unscannable "[$inst getName] ($master)"
  }
}
if {[llength $unscannable]} {
  error "scan_swap: [llength $unscannable] flops have no scan twin: [lrange $unscannable 0 9]"
}
if {[llength $kept] != 4} {
  error "scan_swap: expected the 4 flops of the two reset synchronizers, found [llength $kept]: $kept"
}

# SWAP
# scan_replace fails on this kit, so each flop is rebuilt on the database as SDFH of the same drive
# and flavour, under its own name. SI takes the flop's own D until the chains are stitched, so the
# flop behaves alike whatever scan_en is, and the placer sees no new connection.
foreach swap $swaps {
  lassign $swap inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "scan_swap: no master $twin_name in the libraries" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_en
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
}

# CLOCK GATES
# A register gate's test enable follows scan_en, so that gated flops shift too. A gate that
# clocks a macro keeps its test enable tied low, since the macros are on no chain.
set gates 0
set macro_gates 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
foreach inst $clock_gates {
  set clocks_macro 0
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set clocks_macro 1 }
    }
  }
  if {$clocks_macro} {
    incr macro_gates
    continue
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old ne "NULL" && [$old getName] eq [$scan_en getName]} continue
  $enable disconnect
  $enable connect $scan_en
  scan_swap::drop_tie $old
  incr gates
}

puts "scan_swap: [llength $swaps] flops swapped, [llength $kept] synchronizer flops kept, $gates clock gates on scan_en, $macro_gates macro gates left off it"
