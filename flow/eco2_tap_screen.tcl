# Read multiplexer paths near the setup goal, and the slack at the ID tap's nets, on the base.
source [file join [file dirname [info script]] read_corner.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set goal $::env(GOAL_PS)

# READ DATA ENDPOINTS
set near 0
set worst ""
foreach pin [get_pins u_regs.ctl_rdata*/D] {
  set slack [get_property $pin slack_max]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < $goal + 15} {
    puts [format "near %-40s %7.1f" [get_full_name $pin] $slack]
    incr near
  }
}
puts [format "read data endpoints: %d, worst %.1f ps, %d within 15 ps of the goal (%.1f ps)" \
  [llength [get_pins u_regs.ctl_rdata*/D]] $worst $near $goal]

# TAP NETS
# ECO 1's screen: a net under 120 ps of slack takes 20 ps a gate and 4 ps a load added to its
# paths, and must keep the goal; nets above 120 ps pass unscreened.
set failed 0
foreach {net gates loads} $::env(TAPS) {
  set slack [get_property [get_pins -of_objects [get_nets $net] -filter "direction == output"] slack_max]
  if {$slack >= 120} {
    set verdict "above 120 ps, not screened"
  } elseif {$slack - 20 * $gates - 4 * $loads >= $goal} {
    set verdict "screen passes"
  } else {
    set verdict "screen fails, isolate with a spare buffer"
    incr failed
  }
  puts [format "tap %-20s slack %7.1f ps, +%d gates +%d loads: %s" $net $slack $gates $loads $verdict]
}
if {$failed} {
  error "eco2_tap_screen: $failed tap nets fail the screen"
}
