# Worst paths of the final layout at one corner, by unit and by port group.
# Env: PLATFORM_DIR, DEF, SPEF, SDC, CORNER (SS, TT or FF), COUNT
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$stem
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname $::env(SDC)] bsc_ports.tcl]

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

proc path_row {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [format "%8.1f  %-12s %-12s %s -> %s" [expr {[get_property $path slack] * 1.0}] \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}

# WORST PATHS
foreach {kind label} {max setup min hold} {
  puts "\nWORST $label PATHS AT $corner"
  puts [format "%8s  %-12s %-12s %s" "slack ps" "from unit" "to unit" "startpoint -> endpoint"]
  foreach path [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts [path_row $path]
  }
}

# PORT GROUPS
puts "\nPORT GROUPS AT $corner"
puts [format "%-20s %12s %12s" group "setup ps" "hold ps"]
foreach group {sample_inputs sample_outputs report_inputs report_outputs beam_inputs beam_outputs
               control_inputs control_outputs scan_core_inputs scan_core_outputs scan_ctrl_inputs
               scan_ctrl_outputs} {
  set ports [set $group]
  set direction [expr {[string match *inputs $group] ? "-from" : "-to"}]
  set slacks {}
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind $direction $ports -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks "-"
    } else {
      lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts [format "%-20s %12s %12s" $group {*}$slacks]
}

# WORST SETUP PATH
puts "\nWORST SETUP PATH AT $corner"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "\nWORST HOLD PATH AT $corner"
report_checks -path_delay min -fields {slew cap fanout} -digits 1
