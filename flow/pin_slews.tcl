source [file join [file dirname [info script]] read_corner.tcl]

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set handle [open $::env(OUT) w]
puts $handle "# flow/pin_slews.tcl, $::env(CORNER)"
puts $handle "port\trise\tfall"
foreach port [all_inputs] {
  puts $handle [format "%s\t%.3f\t%.3f" [get_full_name $port] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}
close $handle
puts "pin slews: [llength [all_inputs]] inputs written to $::env(OUT)"
