# Failing setup endpoints of the placed design at SS, grouped by port group and by unit.
# Env: PLATFORM_DIR, DEF, SDC, LIMIT (endpoints read, default 20000), MARGIN (ps, default 0: failing only)
source [file join [file dirname [info script]] read_placed.tcl]
read_sdc $::env(SDC)
source [file join [file dirname $::env(SDC)] bsc_ports.tcl]
source $platform/setRC.tcl
estimate_parasitics -placement
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 20000}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0}]

proc unit_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set instance [string range $name 0 [expr {$slash - 1}]]
  set dot [string first . $instance]
  return [expr {$dot < 0 ? "top" : [string range $instance 0 [expr {$dot - 1}]]}]
}

# PORT GROUPS
set port_group [dict create]
foreach group {sample_inputs sample_outputs report_inputs report_outputs beam_inputs beam_outputs
               control_inputs control_outputs scan_core_inputs scan_core_outputs scan_ctrl_inputs
               scan_ctrl_outputs reset_inputs} {
  foreach port [set $group] {
    dict set port_group [get_full_name $port] $group
  }
}

# GROUPING
# A path from or to a port counts in that port's group, every other one in its endpoint's unit.
set groups [dict create]
set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[dict exists $port_group $end]} {
    set group [dict get $port_group $end]
  } elseif {[dict exists $port_group $start]} {
    set group [dict get $port_group $start]
  } else {
    set group [unit_of [get_property $path endpoint]]
  }
  set slack [get_property $path slack]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0.0 $slack $start $end]
  }
  lassign [dict get $groups $group] count total worst worst_start worst_end
  dict set groups $group [list [expr {$count + 1}] [expr {$total + $slack}] $worst $worst_start $worst_end]
}

# TABLE
puts "\nSETUP ENDPOINTS AT SS WITH LESS THAN $margin PS: [llength $paths] (read at most $limit)"
puts [format "%-18s %9s %10s %10s  %s" group endpoints "sum ps" "worst ps" "worst path"]
foreach group [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 2] < [lindex [dict get $groups $b] 2] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $group] count total worst start end
  puts [format "%-18s %9d %10.1f %10.1f  %s -> %s" $group $count $total $worst $start $end]
}

# WORST PATH OF EACH GROUP
foreach group [dict keys $groups] {
  set end [lindex [dict get $groups $group] 4]
  set pins [get_pins -quiet $end]
  if {[llength $pins] == 0} {
    set pins [get_ports $end]
  }
  puts "\nWORST PATH OF $group"
  report_checks -path_delay max -to $pins -fields {fanout} -digits 1
}
