source [file join [file dirname [info script]] read_layout.tcl]

# PARASITICS
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
  # The extracted values reach the timer only through a SPEF, read once for each corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Port delays count from the tree's mean latency, which the constraints read once parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING
foreach {corner label} {slow SS fast FF} {
  puts "\nSLACK AT $label"
  puts [format "setup WNS %.1f TNS %.1f" [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner]]
  puts [format "hold  WNS %.1f TNS %.1f" [worst_slack -min -scene $corner] \
    [total_negative_slack -min -scene $corner]]
}
puts "\nWORST PATHS"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 1

# CLOCKS
puts "\nCLOCKS"
foreach clock {core_clk ctrl_clk} {
  foreach corner {slow fast} {
    puts [format "%s at %s: mean register latency %.1f ps" $clock $corner \
      [mean_clock_arrival $clock $corner]]
  }
}
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

# SRAM INPUTS
# Hold at FF on each macro's inputs, and the buffers between its input registers and its pins.
# Hold repair names its buffers hold*, so those are counted apart.
proc buffers_before {iterm} {
  set counts {0 0}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source $candidate }
    }
    if {$source eq ""} break
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set kind [expr {[string match hold* [$inst getName]] ? 1 : 0}]
      lset counts $kind [expr {[lindex $counts $kind] + 1}]
    } elseif {![regexp {^INV} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $counts
}

puts "\nSRAM INPUTS AT FF"
puts [format "%-28s %9s %6s %13s" macro "hold WNS" inputs "hold buffers"]
set block [ord::get_db_block]
set total_hold 0
set total_other 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set worst 1e9
  set inputs 0
  set hold 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lassign [buffers_before $iterm] other repair
    incr inputs
    incr hold $repair
    incr total_other $other
  }
  incr total_hold $hold
  puts [format "%-28s %9.1f %6d %13d" [string map {.u_macro {}} $name] $worst $inputs $hold]
}
puts "hold buffers on SRAM inputs: $total_hold, other buffers there: $total_other"

# AREA AND FLAVOURS
puts "\nAREA"
report_design_area
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
set spares 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
  incr total
}
foreach flavour {L R SL other} {
  puts [format "cells %-5s %6d  %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts "cells total $total"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "cells spare %d, %.1f um2, apart from the counts above" $spares [expr {$spare_area / double($dbu * $dbu)}]]
