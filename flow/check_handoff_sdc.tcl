set started [clock seconds]
set failures 0

proc check {name ok subject text} {
  global failures
  if {$ok} {
    puts [format "PASS %-12s %s: %s" $name $subject $text]
  } else {
    puts [format "FAIL %-12s %s: %s" $name $subject $text]
    incr failures
  }
}

set mode $::env(MODE)
set corner $::env(CORNER)
set subject "$mode $corner"
set signoff_run $::env(SIGNOFF_RUN)

# The hand-off file fixes one reference register for each clock at all three corners, where
# sign-off takes the one nearest the mean at each corner alone. Everything else is as sign-off
# read it, so the slacks differ only by the gap between those two registers (0.13 ps at most on
# the r05 layout). 3 ps leaves room for another layout's registers and stays far below what a
# lost constraint moves: a budget without its reference pin moves by the whole insertion delay.
set tolerance 3.0

if {[catch {
  package require json

  # LIBRARIES
  # One corner in the session, and the cell views in the order that sign-off reads them. The
  # sequential views come from flow/icg_views.py, without the condition on the clock gates' GCLK
  # arc, since with the test enable held high in shift mode the timer would otherwise leave every
  # gated register untimed, where sign-off times them.
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set icg_dir $::env(ICG_VIEW_DIR)
  foreach vt {RVT LVT SLVT} {
    foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      set dir [expr {[string match SEQ_* $stem] ? $icg_dir : $lib_dir}]
      if {![file exists $dir/asap7sc7p5t_$stem]} {
        error "no library $dir/asap7sc7p5t_$stem"
      }
      read_liberty $dir/asap7sc7p5t_$stem
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib

  read_verilog $::env(NETLIST)
  link_design bsc

  # CONSTRAINTS
  # The file must read on its own. Any message while it is read fails the check, among them a
  # port group or reference pin that matches nothing. The timer names no line when a command
  # stops the read (a bus pattern such as s_dat[*] that matches no port ends in "stoi"), so the
  # commands are echoed and the last one is named.
  sta::redirect_string_begin
  set status [catch {read_sdc -echo $::env(SDC)} message]
  set output [sta::redirect_string_end]
  set problems {}
  set command ""
  set last ""
  foreach line [split $output "\n"] {
    if {[regexp {^\[?(Warning|Error|WARNING|ERROR)} $line]} {
      puts $line
      lappend problems $line
      continue
    }
    append command $line "\n"
    if {[info complete $command]} {
      if {[string trim $command] ne ""} {
        set last [regsub -all {\s+} [string map [list "\\\n" " "] [string trim $command]] " "]
      }
      set command ""
    }
  }
  if {$status} {
    lappend problems "$message, stopped at: $last"
  }
  check sdc [expr {[llength $problems] == 0}] [file tail $::env(SDC)] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "read with no warning"}]

  # As in sign-off: propagated clocks, on-chip variation, and recovery, removal and gating checks.
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # PARASITICS
  # The SPEF is read after the constraints, as sign-off reads it last. A driver without
  # parasitics counts only where its net has a load, since unused adder carries and address
  # bits have none.
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set output [sta::redirect_string_end]
  set missing {}
  foreach line [split $output "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
    } else {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
  check parasitics [expr {[regexp -all {Found \d+ } $output] == 2 && [llength $missing] == 0}] [file tail $::env(SPEF)] \
    [expr {[llength $missing] ? "[llength $missing] loaded drivers without parasitics: [lrange $missing 0 4]"
                              : "every driver with a load annotated"}]

  # SLACK
  # Sign-off's figures are in ns.
  set handle [open $signoff_run/report.json]
  set report [json::json2dict [read $handle]]
  close $handle
  foreach {side name} {max setup min hold} {
    set slack [worst_slack -$side]
    set key ${name}_slack_${mode}_${corner}_ns
    if {[catch {dict get $report checks slack figures $key value} reference]
        || ![string is double -strict $reference] || ![string is double -strict $slack]} {
      check $name 0 $subject "no figure to compare: $key in report.json or the timer's worst slack ($slack)"
      continue
    }
    set reference [expr {$reference * 1000.0}]
    set difference [expr {$slack - $reference}]
    check $name [expr {abs($difference) <= $tolerance}] $subject \
      [format "%+.2f ps, sign-off %+.2f ps, off by %+.2f ps (tolerance %.1f ps)" $slack $reference $difference $tolerance]
  }

  # AGAINST SIGN-OFF'S CONSTRAINTS
  # The timer's own account of the constraints must equal the one that sign-off wrote for this
  # mode and corner, line for line in any order. The reference pins are left out, since the
  # hand-off file picks its own. This also catches a lost exception that moves no worst slack.
  set written $::env(WORK)/check_${mode}_${corner}.sdc
  set_cmd_units -time ns -capacitance fF
  write_sdc -no_timestamp -digits 6 $written
  set counts {}
  foreach {path sign} [list $written 1 $signoff_run/timing/$mode/$corner/effective.sdc -1] {
    set handle [open $path]
    set text [string map [list "\\\n" ""] [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
      set line [regsub -all {\s+} [string trim $line] " "]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin PIN} line
      dict incr counts $line $sign
    }
  }
  set differences [dict keys [dict filter $counts script {line count} { expr {$count != 0} }]]
  check constraints [expr {[llength $differences] == 0}] $subject \
    [expr {[llength $differences] ? "[llength $differences] lines differ from sign-off's, first: [lrange $differences 0 2]"
                                   : "as sign-off timed them, reference pins aside"}]

} message]} {
  check script 0 $subject $message
}

puts "handoff sdc check: $subject, $failures failed, [expr {[clock seconds] - $started}] s"
if {$failures} {
  exit 1
}
