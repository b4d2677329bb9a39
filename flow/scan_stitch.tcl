namespace eval scan_stitch {
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
  }

  # Input port that clocks the net, through buffers, inverters and clock gates; "" if none.
  proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set source [driver $net]
      if {$source eq ""} { return "" }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
      if {$net eq "NULL"} { return "" }
    }
    return ""
  }

  proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Order flops as a U: down the west half in bands, then up the east half, so that both ends of
  # the chain lie near the north edge where the scan ports are.
  proc order {flops} {
    set count [llength $flops]
    if {$count < 4} { return $flops }
    set by_x [lsort -integer -index 1 $flops]
    set west [lrange $by_x 0 [expr {$count / 2 - 1}]]
    set east [lrange $by_x [expr {$count / 2}] end]
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set width [expr {max(1, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 2)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set top [tcl::mathfunc::max {*}$ys]

    # Band height that balances the runs across a band against the steps within it.
    set band [expr {max(1, int(sqrt(3.0 * $width * $height / ($count / 2.0))))}]

    set ordered {}
    foreach half [list $west $east] descending {1 0} {
      set bands {}
      foreach flop $half {
        dict lappend bands [expr {($top - [lindex $flop 2]) / $band}] $flop
      }
      set keys [lsort -integer [dict keys $bands]]
      if {!$descending} { set keys [lreverse $keys] }
      set eastward $descending
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
      }
    }
    return $ordered
  }

  # Net that feeds the chain's first flop: the port's own net, or the output of a port buffer.
  proc scan_source {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
        }
      }
    }
    return $net
  }

  # Drive the output port from the net; returns 1 if the new path inverts.
  # In the RTL the port is tied low, either by a tie cell on the port's net or through a port buffer.
  proc drive_port {block bterm net buffer_master location} {
    set port_net [$bterm getNet]
    set source [driver $port_net]
    if {$source ne "" && [regexp {^(BUF|HB|INV|CKINV)} [[[$source getInst] getMaster] getName] -> kind]} {
      set cell [$source getInst]
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { set input $iterm }
      }
      set old [$input getNet]
      set tie [expr {$old eq "NULL" ? "" : [driver $old]}]
      if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan_stitch: [$bterm getName] is driven through [$cell getName] by no tie cell"
      }
      $input disconnect
      $input connect $net
      drop_tie $old
      return [expr {$kind in {INV CKINV}}]
    }
    if {$source ne ""} {
      if {![string match TIE* [[[$source getInst] getMaster] getName]]} {
        error "scan_stitch: [$bterm getName] is driven by [[$source getInst] getName], not by a tie"
      }
      set tie [$source getInst]
      $source disconnect
      set others [lsearch -all -inline -not -exact [$port_net getITerms] $source]
      if {[llength $others]} {
        set tie_net [odb::dbNet_create $block "[$bterm getName]_tie"]
        foreach iterm $others { $iterm disconnect; $iterm connect $tie_net }
        $source connect $tie_net
      } else {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} [$bterm getName]]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return 0
  }

  proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} return
      set source $iterm
    }
    if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$source getInst]
    }
    odb::dbNet_destroy $net
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 7

# SCAN FLOPS BY CLOCK
set core_flops {}
set ctrl_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_stitch::clock_root [[$inst findITerm CLK] getNet]]
  lassign [scan_stitch::center $inst] x y
  switch $clock {
    core_clk { lappend core_flops [list $inst $x $y] }
    ctrl_clk { lappend ctrl_flops [list $inst $x $y] }
    default { error "scan_stitch: [$inst getName] is clocked by neither core_clk nor ctrl_clk" }
  }
}
if {![llength $core_flops] || ![llength $ctrl_flops]} {
  error "scan_stitch: [llength $core_flops] core_clk and [llength $ctrl_flops] ctrl_clk scan flops; both must be present"
}

# A flop whose D comes straight from a port or from a flop of the other clock, or that belongs to a
# synchronizer by name, may be a synchronizer's first stage. It may sit inside a chain but never at
# its end, where scan_out would load it too.
foreach entry [concat $core_flops $ctrl_flops] {
  set inst [lindex $entry 0]
  set d_net [[$inst findITerm D] getNet]
  if {[$d_net getName] ne [[[$inst findITerm SI] getNet] getName]} {
    error "scan_stitch: [$inst getName] has SI apart from D, so the chains are stitched already"
  }
  set source [scan_stitch::driver $d_net]
  if {[string match -nocase *sync* [$inst getName]] || [llength [$d_net getBTerms]]} {
    dict set first_stages [$inst getName] 1
  } elseif {$source ne "" && [regexp {^(DFF|SDF)} [[[$source getInst] getMaster] getName]]} {
    set own [scan_stitch::clock_root [[$inst findITerm CLK] getNet]]
    set other [scan_stitch::clock_root [[[$source getInst] findITerm CLK] getNet]]
    if {$other ne $own} { dict set first_stages [$inst getName] 1 }
  }
}

# CHAINS
# Chains 0 to 6 take the core_clk flops in stripes of equal count from west to east.
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [scan_stitch::order [lrange $core_flops $first $last]]
}
lappend chains [scan_stitch::order $ctrl_flops]

# Move the last flop that is no first stage to the end of its chain.
set chains [lmap flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [dict exists $first_stages [[lindex $flops $end 0] getName]]} { incr end -1 }
  if {$end < 0} { error "scan_stitch: a chain holds only synchronizer first stages" }
  concat [lreplace $flops $end $end] [list [lindex $flops $end]]
}]

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lines {}
set chain 0
foreach flops $chains {
  set net [scan_stitch::scan_source [$block findBTerm "scan_in\[$chain\]"]]
  set length 0
  set previous ""
  set position 0
  foreach entry $flops {
    lassign $entry inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[string map {[ _ ] {} . _ $ _} [$inst getName]]"]
      $qn connect $net
    }
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    set clock [expr {$chain < $core_chains ? "core_clk" : "ctrl_clk"}]
    lappend lines [list $chain $position 1 $clock [$inst getName]]
    incr position
  }

  # The flop's QN inverts every link. A port driven through an inverter adds one more.
  set inverts [scan_stitch::drive_port $block [$block findBTerm "scan_out\[$chain\]"] $net $buffer_master $previous]
  if {$inverts} {
    lset lines end 2 0
  }
  puts [format "scan_stitch: chain %d, %d flops, %.0f um of links" $chain [llength $flops] \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
  incr chain
}

# CHAIN FILE
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "build/bsc/place/scan_chains.txt"}]
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain position inverts clock instance"
foreach line $lines { puts $out [join $line " "] }
close $out
puts "scan_stitch: [llength $lines] flops in [llength $chains] chains, written to $chain_file"
