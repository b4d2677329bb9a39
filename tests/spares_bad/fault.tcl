# Loads a placed database, plants one fault in its spare cells and lists it for the spare check.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group numbers of the tie-low cells, with their centers in um
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tielo$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    lappend ties [list $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {![llength $ties]} {
  error "fault: no spare groups in $::env(DB)"
}

switch $::env(FAULT) {
  channel {
    # CHANNEL GROUP REMOVED
    lassign $::env(FENCE) x0 y0 x1 y1
    set removed ""
    foreach tie $ties {
      lassign $tie group x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set removed $group
      }
    }
    if {$removed eq ""} {
      error "fault: no spare group inside $::env(FENCE)"
    }
    [$block findNet spare_${removed}_lo] setDoNotTouch 0
    foreach inst [$block getInsts] {
      if {[string match spare_${removed}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy [$block findNet spare_${removed}_lo]
    puts "fault: group $removed removed"
  }
  edge {
    # BAND SPARE MOVED
    # The middle group of the top row loses its XOR to a point 10 um north, toward the band's
    # edge, which takes it out of reach of the cells at the band's south edge.
    set top [lindex [lsort -real -decreasing -index 2 $ties] 0 2]
    set row [lsort -real -index 1 [lmap tie $ties {expr {abs([lindex $tie 2] - $top) < 1.0 ? $tie : [continue]}}]]
    set edge [lindex $row [expr {[llength $row] / 2}] 0]
    set inst [$block findInst spare_${edge}_xor0]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 10 * $dbu}]
    puts "fault: spare_${edge}_xor0 moved 10 um north"
  }
  load {
    # SPARE OUTPUT LOADED
    # A function inverter's input moves onto the output of the middle group's first NAND.
    set group [lindex [lsort -real -index 1 $ties] [expr {[llength $ties] / 2}] 0]
    set load ""
    foreach inst [$block getInsts] {
      if {[string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set load $inst
        break
      }
    }
    set pin [$load findITerm A]
    $pin disconnect
    set net [odb::dbNet_create $block spare_fault_load]
    set spare [$block findInst spare_${group}_nand0]
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $net
    $spare setDoNotTouch 1
    $pin connect $net
    puts "fault: [$load getName]/A now on spare_${group}_nand0/Y"
  }
  default {
    error "fault: unknown fault $::env(FAULT)"
  }
}

source [file join [file dirname [info script]] ../../flow/spare_list.tcl]
