source [file join [file dirname [info script]] read_placed.tcl]

set failures {}

# On a pass the rule is printed after the subject, on a failure the first ten problems.
proc verdict {name problems subject rule} {
  global failures
  if {[llength $problems]} {
    lappend failures $name
    puts [format "FAIL %-12s %s: %s" $name $subject [join [lrange $problems 0 9] "; "]]
    if {[llength $problems] > 10} {
      puts [format "     %-12s and %d more" "" [expr {[llength $problems] - 10}]]
    }
  } else {
    puts [format "PASS %-12s %s: %s" $name $subject $rule]
  }
}

# Runs a command with its messages both shown and kept, and returns them with the error, if any.
proc captured {command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} message]
  set output [utl::teeStringEnd]
  if {$status} {
    append output "\nERROR $message"
  }
  return $output
}

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, fails the check.
set output [captured {read_sdc $::env(SDC)}]
set problems {}
foreach line [split $output "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend problems [string trim $line]
  }
}
verdict sdc $problems [file tail $::env(SDC)] "read with no warning"

# ENDPOINTS
# The reset pins are bounded by set_max_delay alone, which check_setup still lists as
# unconstrained, so a listed endpoint passes when its worst path is such a path delay.
# A spare cell is set aside only while every input sits on its own group's tie-low net.
proc tied_spare {name} {
  if {![regexp {^spare_([0-9]+)_} $name -> group]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    if {$driver ne "spare_${group}_tielo" || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

set output [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
set problems {}
set bounded {}
set spares [dict create]
set section ""
foreach line [split $output "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string first / $item] > 0 && [tied_spare [string range $item 0 [expr {[string last / $item] - 1}]]]} {
    dict incr spares [string range $item 0 [expr {[string last / $item] - 1}]]
    continue
  }
  if {[string match "unconstrained endpoint*" $section]} {
    set target [expr {[string first / $item] >= 0 ? [get_pins -quiet $item] : [get_ports -quiet $item]}]
    if {[catch {find_timing_paths -to $target -path_delay max} ends]} {
      set ends {}
    }
    if {[llength $ends] == 1 && [[lindex $ends 0] is_path_delay] && ![[lindex $ends 0] is_unconstrained]} {
      lappend bounded $item
      continue
    }
    lappend problems "unconstrained $item"
  } elseif {$section ne ""} {
    lappend problems "$section: $item"
  } else {
    lappend problems $item
  }
}
verdict endpoints $problems "check_setup, [dict size $spares] tied spare cells set aside" \
  "every endpoint constrained, [llength $bounded] of them by set_max_delay alone"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

set problems {}
if {![llength $macros]} {
  lappend problems "no macros in the DEF"
}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $bounds x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus], not FIXED"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend problems "$name at ($x0 $y0 $x1 $y1) is outside the core"
  }
  foreach {other other_bounds} $boxes {
    lassign $other_bounds a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend boxes $name $bounds

  # On grid: each signal pin's centre lies on a routing track of its layer.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [$mterm getMPins]
    if {![llength $mpins]} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set axis Y
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set axis X
    }
    set key "[$layer getName] $axis"
    if {![info exists tracks($key)]} {
      set grid [$block findTrackGrid $layer]
      set tracks($key) [dict create]
      if {$grid ne "NULL"} {
        foreach coordinate [expr {$axis eq "Y" ? [$grid getGridY] : [$grid getGridX]}] {
          dict set tracks($key) $coordinate 1
        }
      }
    }
    if {![dict exists $tracks($key) $centre]} {
      lappend problems "$name/[$mterm getName] is off the [$layer getName] tracks"
      break
    }
  }
}
verdict macros $problems "[llength $macros] macros" "FIXED, inside the core, apart, signal pins on tracks"

# SUPPLY
set problems {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} connected]
  set output [utl::teeStringEnd]
  if {$status || $connected ne "1" || [regexp {\[(WARNING|ERROR) PSM} $output]} {
    lappend problems "check_power_grid on $net: [string trim [lindex [split [string trim "$output $connected"] "\n"] end]]"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
verdict supply $problems "VDD and VSS" "grids connected, every supply pin on a supply net"

# PLACEMENT
set output [captured {check_placement -verbose}]
set problems {}
foreach line [split $output "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend problems [string trim $line]
  }
}
verdict placement $problems "check_placement" "no violation"

if {[llength $failures]} {
  puts "placed check: FAIL ([join $failures {, }]) on $::env(DEF)"
  exit 1
}
puts "placed check: PASS on $::env(DEF)"
