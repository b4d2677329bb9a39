# Where the cells of a unit lie, by band, and which units its nets reach. Scan and clock pins
# are left out.
# Env: PLATFORM_DIR, DEF, UNIT
source [file join [file dirname [info script]] read_placed.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit $::env(UNIT)

proc unit_of {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

# BANDS
# Macro rows bound the bands: south row, middle band, middle row, north band.
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row_edges [list [$box yMin] [$box yMax]]
  }
}
set row_edges [lsort -unique -integer -index 0 $row_edges]
lassign [lindex $row_edges 0] south_y0 south_y1
lassign [lindex $row_edges end] middle_y0 middle_y1

proc band_of {y} {
  global south_y1 middle_y0 middle_y1
  if {$y < $south_y1} { return south_row }
  if {$y < $middle_y0} { return middle_band }
  if {$y < $middle_y1} { return middle_row }
  return north_band
}

# CELLS AND LINKS
# Repair, hold and tree buffers belong to no unit, so links are traced through them.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[unit_of [$inst getName]] eq "top"
                && [regexp {^(BUF|INV|HB)} $master]}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  return $net
}

proc sinks {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 20} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [signal_net $out] ne "NULL"} {
          lappend found {*}[sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $inst
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend found ports
  }
  return $found
}

proc source_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 20} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [signal_net $in] ne "NULL"} {
          return [source_of [$in getNet] [expr {$depth + 1}]]
        }
      }
    }
    return $inst
  }
  if {[llength [$net getBTerms]] > 0} {
    return ports
  }
  return NULL
}

proc unit_label {inst} {
  if {$inst eq "ports"} {
    return ports
  }
  set label [unit_of [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    append label " (macro)"
  }
  return $label
}

array set bands {}
array set fan_in {}
array set fan_out {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[unit_of $name] ne $unit || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr count
  set box [$inst getBBox]
  set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr bands($band)
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {SE SI CLK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach sink [lsort -unique [sinks $net 0]] {
        set label [unit_label $sink]
        if {$label ne $unit} {
          incr fan_out($label)
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set source [source_of $net 0]
      if {$source ne "NULL"} {
        set label [unit_label $source]
        if {$label ne $unit} {
          incr fan_in($label)
        }
      }
    }
  }
}

puts "unit $unit: $count cells"
foreach band {south_row middle_band middle_row north_band} {
  puts [format "  %-12s %6d" $band [expr {[info exists bands($band)] ? $bands($band) : 0}]]
}
puts [format "%-28s %8s %8s" "other unit" "fan-in" "fan-out"]
puts "(cell pins of $unit driven from, and cells outside it driven by, each unit)"
foreach other [lsort -unique [concat [array names fan_in] [array names fan_out]]] {
  puts [format "%-28s %8d %8d" $other \
    [expr {[info exists fan_in($other)] ? $fan_in($other) : 0}] \
    [expr {[info exists fan_out($other)] ? $fan_out($other) : 0}]]
}
