set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners {SS TT FF}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# The sequential views are those of flow/icg_views.py, as in the check of the written file, so
# that the reference registers are chosen with the gated registers clocked in shift mode too.
set icg_dir $::env(ICG_VIEW_DIR)
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      set dir [expr {[string match SEQ_* $stem] ? $icg_dir : $lib_dir}]
      if {![file exists $dir/asap7sc7p5t_$stem]} {
        error "no library $dir/asap7sc7p5t_$stem"
      }
      read_liberty -corner $corner $dir/asap7sc7p5t_$stem
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

read_def $::env(DEF)

# ASAP7 has one set of extraction rules, so the one SPEF serves every corner. It is read for each
# corner, since a single read leaves the fast corner's hold a few ps off.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# RESOLVED COMMANDS
# The project's SDC runs here as it does in sign-off, with the tree built and all three corners
# loaded, so that at_mean_arrival picks the one register nearest the mean at every corner. Each
# constraint is then written with its arguments as the timer resolved them, under the comments
# that stood above it. A file sourced from the SDC's own folder (the port groups) is read in
# place, and one from elsewhere (the sign-off helper) only runs.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_case_analysis
  unset_case_analysis set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow set_clock_gating_check
  set_ideal_network set_sense group_path
}
set helper_files {}

proc object_names {objects} {
  lmap object $objects { get_full_name $object }
}

# Long name lists are broken into lines inside their braces.
proc braced {names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 80} {
      lappend lines $line
      set line ""
    }
    set line [string trimleft "$line $name"]
  }
  lappend lines $line
  return "{[join $lines "\n    "]}"
}

# Ports are written as all_inputs or all_outputs where the set is exactly that, and a whole
# bus as NAME[*].
proc port_text {ports} {
  set names [object_names $ports]
  foreach command {all_inputs all_outputs} {
    if {[lsort $names] eq [lsort [object_names [$command]]]} {
      return "\[$command\]"
    }
  }
  set words {}
  foreach name $names {
    set word $name
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      set members [object_names [get_ports -quiet "${bus}\[*\]"]]
      set covered [llength [lmap member $members { if {$member ni $names} continue; set member }]]
      if {[llength $members] && $covered == [llength $members]} {
        set word "$bus\[*\]"
      }
    }
    if {$word ni $words} {
      lappend words $word
    }
  }
  return "\[get_ports [braced $words]\]"
}

proc word_text {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} [lindex $word 0] -> type]} {
    switch $type {
      Port {
        return [port_text $word]
      }
      Pin {
        return "\[get_pins [braced [object_names $word]]\]"
      }
      Clock {
        set names [object_names $word]
        if {[lsort $names] eq [lsort [object_names [all_clocks]]]} {
          return {[all_clocks]}
        }
        return "\[get_clocks [braced $names]\]"
      }
      LibertyCell {
        set names [lsort -unique [lmap cell $word { get_name $cell }]]
        return "\[get_lib_cells [braced [lmap name $names { string cat */ $name }]]\]"
      }
      default {
        error "no written form for a $type object"
      }
    }
  }
  if {$word eq ""} {
    error "an argument resolved to nothing"
  }
  if {[string is double -strict $word]} {
    return [format %.9g $word]
  }
  if {[regexp {^[-A-Za-z0-9_.]+$} $word]} {
    return $word
  }
  return [list $word]
}

# Runs every command of one file in the global scope and keeps the constraints in body. Comments
# wait until a constraint follows, and a comment whose lines only set variables is dropped.
set body {}

proc resolve_file {path} {
  global sdc_commands helper_files body
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set previous_script [info script]
  info script $path
  set held {}
  set spent 0
  set gap 0
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""

    if {$text eq ""} {
      if {[llength $held]} {
        lappend held ""
      } else {
        set gap 1
      }
      continue
    }
    if {[string index $text 0] eq "#"} {
      if {$spent} {
        set held {}
        set spent 0
      }
      lappend held $text
      continue
    }

    regexp {^(\S+)(.*)$} $text -> name arguments
    # A guarded default, such as the period that the speed grade sets first, only sets variables.
    if {$name eq "set" || $name eq "if"} {
      uplevel #0 $text
      set spent 1
      continue
    }
    if {$name eq "source"} {
      set sourced [uplevel #0 [list subst [string trim $arguments]]]
      if {[file dirname [file normalize $sourced]] eq [file dirname [file normalize $path]]} {
        resolve_file $sourced
      } else {
        uplevel #0 [list source $sourced]
        lappend helper_files $sourced
      }
      set spent 1
      continue
    }
    if {$name ni $sdc_commands} {
      error "[file tail $path]: '$name' is no constraint that can be written out"
    }

    # The timer reads the calling frame's text as a list to name the line in its messages, so the
    # call must not hold an expansion.
    set words [uplevel #0 "list $arguments"]
    set resolved [list $name {*}$words]
    uplevel #0 $resolved
    while {[llength $held] && [lindex $held end] eq ""} {
      set held [lrange $held 0 end-1]
    }
    if {[llength $body] && ($gap || [llength $held])} {
      lappend body ""
    }
    lappend body {*}$held
    if {[catch {lmap word $words { word_text $word }} written]} {
      error "[file tail $path]: $name: $written"
    }
    set line [join [concat $name $written]]
    if {[string length [lindex [split $line "\n"] 0]] > 100} {
      set line "[join [concat $name [lrange $written 0 end-1]]] \\\n    [lindex $written end]"
    }
    lappend body $line
    set held {}
    set spent 0
    set gap 0
  }
  info script $previous_script
}

set ::clock_tree_built 1
set sdc_path [file normalize $::env(SDC)]
resolve_file $sdc_path

# INSERTION DELAYS
set delays {}
foreach clock [object_names [all_clocks]] {
  set row [list $clock]
  foreach corner $corners {
    lappend row [format %.1f [mean_clock_arrival $clock $corner]]
  }
  lappend delays $row
}

# HEADER
# The budgets keep the reference pins that sign-off times them from, rather than the form with
# -clock alone and the insertion delay as a clock latency. The mean insertion differs by about
# 100 ps from SS to FF on the r05 layout, so one latency would be right at one corner only, while
# a reference pin follows the tree at each corner. Integration can then time the block from its
# netlist and SPEF with sign-off's slacks, and a top level that uses the Liberty views needs no
# budget, since each view holds the block's side of every port path. The insertion delays are
# listed in the header for planning the top level's own paths.
set project_root [file normalize [file join [file dirname [info script]] ..]]
set layout_hash [string range [lindex [exec sha256sum $::env(DEF)] 0] 0 11]
set out [open $::env(OUT) w]
puts $out "# Written by flow/write_handoff_sdc.tcl from [string map [list $project_root/ {}] $sdc_path], on the layout"
puts $out "# [file tail $::env(DEF)] (sha256 $layout_hash...) and its SPEF."
puts $out "#"
puts $out "# Every value is resolved, and the file reads on its own with the block's netlist. The port"
puts $out "# budgets count from the clock pin of one port register of each clock, the one nearest the mean"
puts $out "# clock arrival at SS, TT and FF, as in sign-off, so that with the netlist and SPEF the file"
puts $out "# gives sign-off's slacks. The mean arrival at the port registers, from the clock pin, in ps:"
puts $out "#"
puts $out [format "#   %-10s %8s %8s %8s" clock {*}$corners]
foreach row $delays {
  puts $out [format "#   %-10s %8s %8s %8s" {*}$row]
}
puts $out "#"
puts $out "# A top level that times the block from its Liberty views needs no budget from this file, since"
puts $out "# each view holds the block's side of every port path. Times are in ps and capacitances in fF."
puts $out ""
puts $out "set_units -time ps -capacitance fF"
puts $out ""
puts $out [join $body "\n"]
puts $out ""
puts $out "# CLOCK TREE"
puts $out "# The tree is built, so the clocks are propagated and the budgets start from the real arrival at"
puts $out "# their reference pins."
puts $out "set_propagated_clock \[all_clocks\]"
close $out

puts "handoff sdc: [file tail $::env(OUT)] from [file tail $sdc_path], helper files evaluated and left out: $helper_files"
foreach row $delays {
  puts "handoff sdc: mean arrival [lindex $row 0] [join [lmap corner $corners value [lrange $row 1 end] { string cat $corner " " $value " ps" }] {, }]"
}
