# Lists every cell with its box and don't-touch mark, and every pin of the spare cells with its
# net, for flow/check_spares.py. A session that has already loaded and changed a database (the
# bad inputs) lists that one instead of reading $DB.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LIST) w]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# CORE
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# CELLS
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [format "inst %s %s %s %s %s %s %s %s %d" [$inst getName] [$master getName] [$master getType] \
    [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst isDoNotTouch]]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}

# SPARE PINS
# pin instance pin direction net other-connections driver
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] - 0 -"
      continue
    }
    set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set driver -
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]/[[$other getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver PIN/[$bterm getName]
      }
    }
    puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName] $others $driver"
  }
}
close $out
puts "spare_list: [llength [$block getInsts]] cells, [llength $spares] spares listed in $::env(LIST)"
