# Metal-only change on the routed base: connect spare pins by the net list, then free the wires
# of every net whose pins changed, for the routing session to redraw.
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set frozen {VIA56 VIA67 M6 M7}

# NET LIST
set changes {}
set channel [open $::env(NETS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line instance pin net role
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco2: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: cell $instance has no pin $pin"
  }
  lappend changes [list $iterm $net $role]
}
close $channel

# TOUCHED NETS
# The pin's present net and its new one, in the order met.
proc high_shapes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set found {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set name [[$shape getTechVia] getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact $layers $name] >= 0} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

set touched {}
set roles [dict create]
foreach change $changes {
  lassign $change iterm name role
  set old [$iterm getNet]
  if {$old ne "NULL" && [lsearch -exact $touched [$old getName]] < 0} {
    lappend touched [$old getName]
    dict set roles [$old getName] [expr {[regexp {^spare_[0-9]+_lo$} [$old getName]] ? "tie" : $role}]
  }
  if {[lsearch -exact $touched $name] < 0} {
    lappend touched $name
    dict set roles $name $role
  }
}

set blocked 0
puts "eco2: net                                 role      state  pins  V5-M7 shapes"
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![regexp {^(eco2_|spare_[0-9]+_hi$)} $name]} {
      error "eco2: net $name is neither in the base nor named as a new net"
    }
    puts [format "eco2: %-36s %-9s %-6s %4s  %s" $name [dict get $roles $name] new 0 none]
    continue
  }
  set high [high_shapes $net $frozen]
  if {[llength $high]} {
    incr blocked
  }
  puts [format "eco2: %-36s %-9s %-6s %4d  %s" $name [dict get $roles $name] base \
    [llength [$net getITerms]] [expr {[llength $high] ? [join $high] : "none"}]]
}
if {$blocked} {
  error "eco2: $blocked touched nets have shapes on V5 to M7 in the base"
}

# CLOCK LEAF
# The new flop's leaf must come from ctrl_clk through buffers alone and must not clock
# access_addr, whose input hold is the block's worst.
foreach change $changes {
  lassign $change iterm name role
  if {$role ne "clock"} continue
  set net [$block findNet $name]
  foreach sink [$net getITerms] {
    if {[string match "u_ctrl_axi.access_addr*" [[$sink getInst] getName]]} {
      error "eco2: clock net $name clocks [[$sink getInst] getName]"
    }
  }
  set path {}
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "CKINV*" $master]} {
      error "eco2: clock net $name passes [$driver getInst] ($master)"
    }
    lappend path [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$root ne "ctrl_clk"} {
    error "eco2: clock net $name comes from port $root"
  }
  puts "eco2: clock $name from $root through [llength $path] buffers, no access_addr sink"
}

# CHANGE
# Tie nets and spare cells are marked don't-touch since release 1.4; the marks are lifted for the
# change and set again after it.
set marked_nets {}
set marked_insts {}
foreach change $changes {
  lassign $change iterm name role
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch] && [lsearch -exact $marked_insts $inst] < 0} {
    lappend marked_insts $inst
    $inst setDoNotTouch 0
  }
  foreach net [list [$iterm getNet] [$block findNet $name]] {
    if {$net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $marked_nets $net] < 0} {
      lappend marked_nets $net
      $net setDoNotTouch 0
    }
  }
}
foreach change $changes {
  lassign $change iterm name role
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  $iterm disconnect
  $iterm connect $net
}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2} {
    error "eco2: net $name is left with [llength [$net getITerms]] pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}

foreach net $marked_nets {
  $net setDoNotTouch 1
}
foreach inst $marked_insts {
  $inst setDoNotTouch 1
}

set channel [open $::env(TOUCHED) w]
puts $channel [join $touched \n]
close $channel
puts "eco2: [llength $changes] pins changed, [llength $touched] nets to route"
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
