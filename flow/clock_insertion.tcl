source [file join [file dirname [info script]] read_layout.tcl]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GATE LEVELS
# A sink's level is the number of clock gates between it and its clock port.
set block [ord::get_db_block]
proc gate_level {iterm} {
  set level 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr level
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $level
}

# SINKS
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
    set term [$inst findITerm clk]
  } elseif {[string match ICG* $name]} {
    set kind gate
    set term [$inst findITerm CLK]
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set kind flop
    set term [$inst findITerm CLK]
  } else {
    continue
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  lappend sinks [list $kind [gate_level $term] [$inst getName]/[[$term getMTerm] getName]]
}

# INSERTION
# The arrival of the rising edge, midway between its early and late values, as the mean that
# sign-off compares the clocks by.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $line -> clock early late]} {
      lappend found $clock [expr {($early + $late) / 2}]
    }
  }
  return $found
}

puts "[llength $sinks] clock sinks"
puts [format "%-9s %-6s %-6s %5s %6s %8s %8s %8s" clock corner kind level sinks mean min max]
foreach corner {slow fast} {
  set table [dict create]
  foreach sink $sinks {
    lassign $sink kind level name
    set pin [get_pins $name]
    foreach {clock arrival} [rise_arrival $pin $corner] {
      dict lappend table [list $clock $kind $level] $arrival
    }
  }
  foreach key [lsort [dict keys $table]] {
    lassign $key clock kind level
    set values [dict get $table $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-6s %-6s %5d %6d %8.1f %8.1f %8.1f" $clock $corner $kind $level [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# CLOCKS APART
# The mean insertion of each clock's flops at SS, gated or not, must lie within the limit.
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 15.0}]
set means {}
foreach clock {core_clk ctrl_clk} {
  set values {}
  foreach sink $sinks {
    lassign $sink kind level name
    if {$kind ne "flop"} continue
    foreach {found arrival} [rise_arrival [get_pins $name] slow] {
      if {$found eq $clock} { lappend values $arrival }
    }
  }
  if {![llength $values]} {
    puts "insertion: FAIL no flop of $clock"
    exit 1
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set apart [expr {abs([dict get $means core_clk] - [dict get $means ctrl_clk])}]
set verdict [expr {$apart <= $limit ? "PASS" : "FAIL"}]
puts [format "insertion: %s core_clk %.1f ps, ctrl_clk %.1f ps at SS, %.1f ps apart (limit %.1f ps)" $verdict \
  [dict get $means core_clk] [dict get $means ctrl_clk] $apart $limit]
if {$verdict eq "FAIL"} { exit 1 }
