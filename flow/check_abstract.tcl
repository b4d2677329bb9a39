set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(LEF)

set failures 0
proc check {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name $text"
  } else {
    puts "FAIL $name $text"
    incr failures
  }
}

proc listed {names what} {
  if {$names eq {}} {
    return ""
  }
  return ", [llength $names]$what: [lrange $names 0 4]"
}

proc microns {value} {
  return [expr {double($value) / 1000}]
}

# MASTER
set master [[ord::get_db] findMaster bsc]
if {$master eq "NULL"} {
  puts "FAIL master no macro bsc in [file tail $::env(LEF)]"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
check class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType], [microns $width] x [microns $height] um"

# SIGNAL PINS IN ORDER
set signal_pins [dict create]
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $mterm
  } else {
    dict set signal_pins [$mterm getName] $mterm
  }
}

set ordered {}
set absent {}
set handle [open $::env(PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
  set entry [string trim [regsub {#.*} $line ""]]
  if {$entry eq ""} {
    continue
  }
  if {[dict exists $signal_pins $entry]} {
    lappend ordered $entry
    continue
  }
  set bits {}
  foreach name [dict keys $signal_pins] {
    if {[string first "$entry\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    lappend absent $entry
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
}
close $handle

set unlisted {}
foreach name [dict keys $signal_pins] {
  if {$name ni $ordered} {
    lappend unlisted $name
  }
}
check "pins/listed" [expr {[llength $unlisted] == 0 && [llength $absent] == 0}] \
  "[llength $ordered] of [dict size $signal_pins] signal pins in the pin order[listed $unlisted { unlisted}][listed $absent { entries without a pin}]"

set previous -1
set misplaced {}
set out_of_order {}
foreach name $ordered {
  set boxes [[lindex [[dict get $signal_pins $name] getMPins] 0] getGeometry]
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne "M5" || [$box yMax] != $height} {
    lappend misplaced $name
  }
  if {[$box xMin] <= $previous} {
    lappend out_of_order $name
  }
  set previous [$box xMin]
}
check "pins/north" [expr {[llength $misplaced] == 0}] \
  "one M5 shape on the north edge for each pin[listed $misplaced { elsewhere}]"
check "pins/order" [expr {[llength $out_of_order] == 0}] \
  "west to east in the pin order[listed $out_of_order { west of the pin before}]"

# SUPPLY PINS
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    check "supply/$net" 0 "no pin"
    continue
  }
  set layers {}
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr straps
    }
  }
  set layers [lsort -unique $layers]
  check "supply/$net" [expr {[$mterm getSigType] eq $use && $layers eq "M7"}] \
    "USE [$mterm getSigType], $straps straps on $layers"
}
check "supply/count" [expr {[llength $supply_pins] == 2}] "[llength $supply_pins] supply pins"

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
check "obstructions" [expr {[llength $missing] == 0}] \
  "on [join [lsort -unique $blocked]][listed $missing { metals without}]"

puts "abstract: [dict size $signal_pins] signal pins on M5 in pin order, [llength $supply_pins] supply pins on M7, $failures failed"
if {$failures} {
  exit 1
}
