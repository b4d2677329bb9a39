source [file join [file dirname [info script]] read_corner.tcl]

# The copy of the functional SDC without set_driving_cell, so that every clock edge starts at its
# pin with 0 ps transition, as the timing views are indexed.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set handle [open $::env(OUT) w]
puts $handle "# flow/integration_figures.tcl, $::env(CORNER)"
puts $handle "figure\tsubject\tvalue"
proc emit {figure subject value} {
  puts $::handle "$figure\t$subject\t$value"
}

# MACROS
set macros {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    lappend macros $cell
    dict set macro_names [get_full_name $cell] 1
  }
}
emit macros all [llength $macros]

set macro_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    lappend macro_pins $pin
  }
}

# CLOCK ARRIVALS
# Every rising-edge register of a clock and every macro clock pin that the clock reaches, with the
# early and the late arrival of the rising edge.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    dict set found [get_full_name $pin] [list $early $late]
  }
  return $found
}

proc summary {figure subject found} {
  set early {}
  set late {}
  set middle {}
  dict for {pin times} $found {
    lassign $times first last
    lappend early $first
    lappend late $last
    lappend middle [expr {($first + $last) / 2}]
  }
  emit $figure-count $subject [dict size $found]
  if {[dict size $found]} {
    emit $figure-least $subject [format %.2f [tcl::mathfunc::min {*}$early]]
    emit $figure-mean $subject [format %.2f [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
    emit $figure-most $subject [format %.2f [tcl::mathfunc::max {*}$late]]
  }
}

foreach clock {core_clk ctrl_clk} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend registers $pin
    }
  }
  set register_times [arrivals $registers]
  summary insertion $clock $register_times
  set worst_slew 0
  foreach pin $registers {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  emit clock-slew $clock [format %.2f $worst_slew]

  set reached {}
  foreach pin $macro_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
      lappend reached $pin
    }
  }
  summary macro $clock [arrivals $reached]
  set clock_registers($clock) $register_times
}

# PORT REGISTERS
# The registers that capture from a data input or launch to an output, found from the timed paths.
# scan_en is left out, since it reaches the scan enable of every flop.
set port_cells {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {core_clk ctrl_clk scan_en}} {
    continue
  }
  foreach end [find_timing_paths -from $port -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -of_objects [$end pin]]] 1
  }
}
foreach port [all_outputs] {
  foreach end [find_timing_paths -to $port -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
    }
  }
}
foreach clock {core_clk ctrl_clk} {
  set found {}
  dict for {pin times} $clock_registers($clock) {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects [get_pins $pin]]]]} {
      dict set found $pin $times
    }
  }
  summary port $clock $found
  if {[dict size $found]} {
    set middle [lmap times [dict values $found] { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
    emit port-spread $clock [format %.2f [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
  }
}

# PORT GROUPS
# An input's load is the net inside the block, its wire and the pins it drives, from the SPEF.
# An output is described by the cell that drives it, its net inside the block and the transition at
# the pin under the SDC's load.
proc port_net {port} {
  [[sta::get_port_pin_error port $port] term] net
}

set scene [sta::cmd_scene]
foreach group {sample_inputs report_inputs beam_inputs control_inputs reset_inputs scan_core_inputs scan_ctrl_inputs} {
  foreach port [set $group] {
    set net [port_net $port]
    emit capacitance $group:[get_full_name $port] [format %.3f [sta::capacitance_sta_ui [$net capacitance $scene max]]]
  }
}
foreach group {sample_outputs report_outputs beam_outputs control_outputs scan_core_outputs scan_ctrl_outputs} {
  foreach port [set $group] {
    set name [get_full_name $port]
    set net [port_net $port]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      emit driver $group:$name [get_property [get_cells -of_objects $driver] ref_name]
    }
    emit load $group:$name [format %.2f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    emit transition $group:$name [format %.2f [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]]
    set inside [expr {[$net capacitance $scene max] - [sta::port_ext_pin_cap $port max] - [sta::port_ext_wire_cap $port max]}]
    emit inside $group:$name [format %.3f [sta::capacitance_sta_ui $inside]]
  }
}
close $handle
puts "integration figures: $::env(CORNER) written to $::env(OUT)"
