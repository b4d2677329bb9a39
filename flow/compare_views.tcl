source [file join [file dirname [info script]] read_corner.tcl]

# CONSTRAINTS
# The copy without set_driving_cell, as the views were written from. It is read before the tree
# counts as built, so that its port delays have no reference pin and can be replaced below.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The views carry no clock uncertainty, which the top level applies on its own side.
set_clock_uncertainty 0 [all_clocks]
foreach from {core_clk ctrl_clk} {
  foreach to {core_clk ctrl_clk} {
    set_clock_uncertainty -from $from -to $to 0
  }
}

# Every port counts from the clock edge at its own pin.
set port_groups {
  sample_inputs core_clk sample_outputs core_clk
  report_inputs core_clk report_outputs core_clk
  beam_inputs core_clk beam_outputs core_clk
  control_inputs ctrl_clk control_outputs ctrl_clk
  reset_inputs core_clk
  scan_core_inputs core_clk scan_core_outputs core_clk
  scan_ctrl_inputs ctrl_clk scan_ctrl_outputs ctrl_clk
}
foreach {group clock} $port_groups {
  set ports [set $group]
  if {![llength $ports]} {
    error "port group $group is empty"
  }
  if {[string match *_inputs $group]} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# The views hold clock-to-output without derate, and the top level applies its own cell derate to
# the block's arcs. The constraints' global cell derates are taken from the timer's own copy.
set derates {}
write_sdc $::env(OUT).sdc
set copy [open $::env(OUT).sdc]
foreach line [split [read $copy] \n] {
  if {[regexp {^set_timing_derate((?: -[a-z_]+)*) -(early|late) ([0-9.]+)$} $line -> types side value]
      && ($types eq "" || [string match "*-cell_delay*" $types])} {
    lappend derates $side $value
  }
}
close $copy
file delete $::env(OUT).sdc

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

set handle [open $::env(OUT) w]
puts $handle "# flow/compare_views.tcl, $::env(CORNER)"
puts $handle "kind\tpass\tgroup\tport\tfigure\ttransition\tclock\tvalue"
foreach {side value} $derates {
  puts $handle "derate\t-\t-\t-\t$side\t-\t-\t$value"
}
foreach {group clock} $port_groups {
  foreach port [set $group] {
    set name [get_full_name $port]
    if {[string match *_outputs $group]} {
      puts $handle [format "load\t-\t%s\t%s\t-\t-\t-\t%.4f" $group $name \
        [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]]
    } else {
      puts $handle "port\t-\t$group\t$name\t-\t-\t-\t-"
    }
  }
}

proc input_figures {pass group port} {
  global handle
  set name [get_full_name $port]
  foreach {transition from} {rise -rise_from fall -fall_from} {
    foreach {figure side} {setup max hold min} {
      foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1] {
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set clock [get_name [$end target_clk]]
        if {$figure eq "setup"} {
          set value [expr {$delay + [$end margin] - $latency}]
        } else {
          set value [expr {$latency + [$end margin] - $delay}]
        }
        puts $handle [format "figure\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f" $pass $group $name $figure $transition $clock [ps $value]]
        # The SDC bounds the resets with set_max_delay -ignore_clock_latency, which no Liberty arc
        # can hold. Such a path is written as the plain setup check that the views carry, and
        # again as the bound, which counts no tree.
        if {[$end is_path_delay]} {
          puts $handle [format "figure\t%s\t%s\t%s\tbound\t%s\t%s\t%.3f" $pass $group $name $transition $clock \
            [ps [expr {$delay + [$end margin]}]]]
        }
      }
    }
  }
}

# The launch edge is the last clock edge before the register's output switches. That holds while
# the tree and the register together take less than one period.
proc output_figures {pass group port} {
  global handle
  set name [get_full_name $port]
  foreach {transition to} {rise -rise_to fall -fall_to} {
    foreach {figure side} {max max min min} {
      foreach end [find_timing_paths $to $port -path_delay $side -group_path_count 1] {
        set clock [get_property $end startpoint_clock]
        set period [$clock period]
        set start [[[$end path] start_path] arrival]
        set launch [expr {floor($start / $period) * $period}]
        puts $handle [format "figure\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f" $pass $group $name $figure $transition \
          [get_name $clock] [ps [expr {[$end data_arrival_time] - $launch}]]]
      }
    }
  }
}

proc measure {pass} {
  global handle port_groups
  foreach port [all_inputs] {
    puts $handle [format "slew\t%s\t-\t%s\t-\t-\t-\t%.3f %.3f" $pass [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  foreach {group clock} $port_groups {
    foreach port [set ::$group] {
      if {[string match *_inputs $group]} {
        input_figures $pass $group $port
      } else {
        output_figures $pass $group $port
      }
    }
  }
}

# PASSES
# First at the views' own input transition of 0 ps, then at the slews that the SDC's driving cell
# gives at each pin of the flat block.
measure view

set slews [open $::env(SLEWS)]
while {[gets $slews line] >= 0} {
  lassign [split $line \t] name rise fall
  if {[string match "#*" $name] || $name eq "port"} {
    continue
  }
  set_input_transition -rise $rise [get_ports $name]
  set_input_transition -fall $fall [get_ports $name]
}
close $slews
measure driver
close $handle
puts "compare views: figures of $::env(CORNER) written to $::env(OUT)"
