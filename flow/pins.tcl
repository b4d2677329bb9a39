set pin_order_file [file join [file dirname [info script]] pin_order.txt]
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048

# READ ORDER
set block [ord::get_db_block]
set pin_names {}
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
  set entry [string trim [regsub {#.*} $line ""]]
  if {$entry eq ""} {
    continue
  }
  if {[$block findBTerm $entry] ne "NULL"} {
    lappend pin_names $entry
    continue
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first "$entry\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    error "pins: $entry in [file tail $pin_order_file] names no port"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pin_names [lindex $bit 1]
  }
}
close $handle

# CHECK COVERAGE
set listed [dict create]
foreach name $pin_names {
  if {[dict exists $listed $name]} {
    error "pins: $name is listed twice"
  }
  dict set listed $name 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $name]} {
    error "pins: port $name is missing from [file tail $pin_order_file]"
  }
}

# SPREAD ALONG THE NORTH EDGE
# Pins span the core's width, one M5 track grid step apart at least.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set x_west [expr {double([$core xMin]) / $dbu + 1.0}]
set x_east [expr {double([$core xMax]) / $dbu - 1.0}]
set y_top [expr {double([$die yMax]) / $dbu}]
set count [llength $pin_names]
set steps [expr {int(($x_east - $x_west) / ($count - 1) / $pin_track_pitch)}]
if {$steps < 1} {
  error "pins: $count pins do not fit on the north edge"
}
set step [expr {$steps * $pin_track_pitch}]
set first_track [expr {int(ceil(($x_west - $pin_track_offset) / $pin_track_pitch))}]
set x0 [expr {$pin_track_offset + $first_track * $pin_track_pitch}]

set index 0
foreach name $pin_names {
  set x [expr {$x0 + $index * $step}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y_top] \
    -pin_size {0.024 0.5} -force_to_die_boundary
  incr index
}
puts "pins: placed $count pins on $pin_layer at a pitch of [format %.3f $step] um"
