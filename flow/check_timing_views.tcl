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

set entries {}
set handle [open $::env(PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
  set entry [string trim [regsub {#.*} $line ""]]
  if {$entry ne ""} {
    lappend entries $entry
  }
}
close $handle

# EACH CORNER
# Arcs and the largest clock-to-output at the smallest slew and load are read from the text,
# since the timer's Tcl reaches no table values. The clock-to-output must fall from SS to FF,
# or a view carries another corner's delays.
set port_lists {}
set clock_to_output {}
foreach path $::env(LIBS) {
  set name [file rootname [file tail $path]]
  read_liberty $path
  set cell [get_lib_cells -quiet $name/bsc]
  if {$cell eq ""} {
    check "$name/cell" 0 "no cell bsc in library $name"
    continue
  }

  set ports {}
  set buses {}
  foreach pin [get_lib_pins $name/bsc/*] {
    if {[$pin is_bus]} {
      lappend buses [get_name $pin]
    } else {
      lappend ports [get_name $pin]
    }
  }
  set ports [lsort $ports]
  set covered {}
  foreach port $ports {
    regsub {\[[0-9]+\]$} $port {} stem
    if {$stem ni $entries} {
      lappend covered $port
    }
  }
  set absent {}
  foreach entry $entries {
    if {$entry ni $ports && $entry ni $buses} {
      lappend absent $entry
    }
  }
  check "$name/ports" [expr {[llength $covered] == 0 && [llength $absent] == 0}] \
    "[llength $ports] ports[listed $covered { not in the pin order}][listed $absent { missing}]"

  set handle [open $path]
  set text [read $handle]
  close $handle

  set arcs [llength [$cell timing_arc_sets]]
  set clocked [regexp -all {related_pin : "(core_clk|ctrl_clk)"} $text]
  check "$name/arcs" [expr {$clocked > 0}] "$arcs arc sets, $clocked timing groups on a clock pin"
  set worst 0
  foreach group [lrange [split [string map {"timing_type : rising_edge;" \x01} $text] \x01] 1 end] {
    if {[regexp {^[^\}]*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $group -> value]} {
      set worst [expr {max($worst, $value)}]
    }
  }
  lappend clock_to_output $name $worst
  lappend port_lists $ports
}

# ACROSS CORNERS
check "ports/same" [expr {[llength [lsort -unique $port_lists]] == 1}] "every view has the same ports"
set previous ""
set falling 1
foreach {name worst} $clock_to_output {
  if {$previous ne "" && $worst >= $previous} {
    set falling 0
  }
  set previous $worst
}
check "corners/delay" $falling "largest clock-to-output [join [lmap {name worst} $clock_to_output {format "%s %.1f ps" $name $worst}] {, }]"

puts "timing views: [llength $::env(LIBS)] read, $failures failed"
if {$failures} {
  exit 1
}
