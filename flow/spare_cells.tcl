# SPARE CELL GROUPS
# Groups of spare cells for metal-only fixes, put in after the timed global placement at points
# taken from the floorplan's bands and channel fences, and legalized by detailed placement. A
# channel group joins its fence's group, since the placer keeps every other cell out of a fence.
# The flow sources this inside a proc, and the procs below share these.
global dbu band_rows band_reach

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set band_reach 20.0                  ;# um up or down a channel that a band row serves

# One group, as master and count; the tie-low cell holds every input of the group.
set group_cells {
  {INVx1 inv 2} {BUFx2 buf 2} {NAND2x1 nand 2} {NOR2x1 nor 2} {AOI22x1 aoi 1} {OAI22x1 oai 1}
  {XOR2x1 xor 1} {SDFHx1 dff 2} {TIEHIx1 tiehi 1}
}
set flavour ASAP7_75t_L

# Rows of the cluster, west to east; about 2.9 x 0.81 um.
set cluster_rows {
  {dff0 dff1 tiehi}
  {xor0 aoi0 oai0 nand0 nand1 tielo}
  {inv0 inv1 buf0 buf1 nor0 nor1}
}

# BANDS
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macro_tops {}
set macro_bases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_bases [expr {[$box yMin] / double($dbu)}]
    lappend macro_tops [expr {[$box yMax] / double($dbu)}]
  }
}
set row_bases [lsort -real -unique $macro_bases]
if {[llength $row_bases] != 2} {
  error "spare_cells: expected two macro rows, found bases at $row_bases"
}
set row_s_top [tcl::mathfunc::max {*}[lmap base $macro_bases top $macro_tops {expr {$base == [lindex $row_bases 0] ? $top : -1}}]]
set row_m_base [lindex $row_bases 1]
set row_m_top [tcl::mathfunc::max {*}$macro_tops]

# The bands are where the rows run the core's full width, clear of the macros and their halos.
set north_y0 $core_y1
set middle_y0 $core_y1
set middle_y1 $core_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < ([$core xMax] - [$core xMin]) / 2} continue
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y0 >= $row_m_top} {
    set north_y0 [expr {min($north_y0, $y0)}]
  } elseif {$y0 >= $row_s_top && $y1 <= $row_m_base} {
    set middle_y0 [expr {min($middle_y0, $y0)}]
    set middle_y1 [expr {max($middle_y1, $y1)}]
  }
}
if {$north_y0 >= $core_y1 || $middle_y1 <= $middle_y0} {
  error "spare_cells: no rows in the north or middle band"
}

# POINTS
# Each point is {region x y fence}. The north band gets one row on its center line, the middle
# band two, at a quarter and three quarters of its height. Along a band the groups stand over
# each channel of row S and halfway between, so that a channel's mouth has a group right above.
set band_rows [list [expr {($north_y0 + $core_y1) / 2}] \
                    [expr {$middle_y0 + ($middle_y1 - $middle_y0) / 4}] \
                    [expr {$middle_y0 + 3 * ($middle_y1 - $middle_y0) / 4}]]
# A channel's groups stand at the middle of its fenced registers, which keep to the macro pins,
# or at the fence's middle if it holds none.
proc fence_x {region} {
  set box [lindex [$region getBoundaries] 0]
  set x0 [$box xMax]
  set x1 [$box xMin]
  set group [[ord::get_db_block] findGroup [$region getName]]
  if {$group ne "NULL"} {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      set x0 [expr {min($x0, [$cell xMin])}]
      set x1 [expr {max($x1, [$cell xMax])}]
    }
  }
  if {$x0 > $x1} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  return [expr {($x0 + $x1) / 2.0 / $::dbu}]
}

set mouths {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  if {[string match channel_* [$region getName]] && [$box yMin] / double($dbu) < $row_s_top} {
    lappend mouths [fence_x $region]
  }
}
set mouths [lsort -real $mouths]
if {[llength $mouths] < 2} {
  error "spare_cells: found [llength $mouths] channels in row S"
}
set columns {}
foreach west [lrange $mouths 0 end-1] east [lrange $mouths 1 end] {
  lappend columns $west [expr {($west + $east) / 2}]
}
lappend columns [lindex $mouths end]

set points {}
foreach y $band_rows region {north middle middle} {
  foreach x $columns {
    lappend points [list $region $x $y ""]
  }
}

# The band rows serve the ends of a channel within band_reach, and the channel's own group
# sits in the middle of the stretch that they leave. In row S that is low in the channel, since
# the core edge closes it, and in row M about halfway up.
proc channel_height {y0 y1} {
  foreach row $::band_rows {
    if {$row >= $y1} {
      set y1 [expr {min($y1, $row - $::band_reach)}]
    } elseif {$row <= $y0} {
      set y0 [expr {max($y0, $row + $::band_reach)}]
    }
  }
  return [expr {($y0 + $y1) / 2}]
}

# Channel groups from south to north, west to east
set channel_points {}
set fenced {}
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} continue
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    error "spare_cells: fence [$region getName] has [llength $boxes] boxes"
  }
  set box [lindex $boxes 0]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0 x1 y1
  lappend fenced [list $x0 $y0 $x1 $y1]
  lappend channel_points [list [$region getName] [fence_x $region] [channel_height $y0 $y1] [$region getName]]
}
set fences [llength $channel_points]
if {$fences == 0} {
  error "spare_cells: no channel fence in the floorplan"
}

# Open stretches beside the macros, outside every fence (the gaps beside the twiddle pair),
# get a group at the channels' height.
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0 x1 y1
  if {$x1 - $x0 >= ($core_x1 - $core_x0) / 2} continue
  if {!(($y0 >= [lindex $row_bases 0] && $y1 <= $row_s_top) || ($y0 >= $row_m_base && $y1 <= $row_m_top))} continue
  set pieces [list [list $x0 $x1]]
  foreach fence $fenced {
    lassign $fence fx0 fy0 fx1 fy1
    if {$y0 >= $fy1 || $y1 <= $fy0} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$fx0 > $px0} { lappend kept [list $px0 [expr {min($px1, $fx0)}]] }
      if {$fx1 < $px1} { lappend kept [list [expr {max($px0, $fx1)}] $px1] }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece px0 px1
    if {$px1 - $px0 < 2.0} continue
    set key [format "%.3f %.3f" $px0 $px1]
    set base [expr {$y0 < $row_m_base ? [lindex $row_bases 0] : $row_m_base}]
    set top [expr {$y0 < $row_m_base ? $row_s_top : $row_m_top}]
    dict set stretches $key [list gap [expr {($px0 + $px1) / 2}] [channel_height $base $top] ""]
  }
}
set gaps [dict size $stretches]
set channel_points [lsort -real -index 2 [lsort -real -index 1 [concat $channel_points [dict values $stretches]]]]
set points [concat $points $channel_points]

# GROUPS
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set tielo [$db findMaster TIELOx1_$flavour]
set count 0
set number 0
foreach point $points {
  lassign $point region x y fence
  set prefix spare_$number
  set tie_net [odb::dbNet_create $block ${prefix}_lo]

  # Cells, each input on the tie-low net, each output open
  set cells [dict create tielo $tielo]
  foreach entry $group_cells {
    lassign $entry base kind copies
    set master [$db findMaster ${base}_$flavour]
    if {$master eq "NULL"} {
      error "spare_cells: no master ${base}_$flavour"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      dict set cells [expr {$copies == 1 && $kind eq "tiehi" ? $kind : "$kind$copy"}] $master
    }
  }
  dict for {kind master} $cells {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![string match dff* $kind]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  $tie_net setDoNotTouch 1

  # Cluster on the rows around the point
  set rows [llength $cluster_rows]
  set row_y [expr {$core_y0 + round(($y - $core_y0) / $row_height - $rows / 2.0) * $row_height}]
  foreach row $cluster_rows {
    set width 0.0
    foreach kind $row {
      set width [expr {$width + [[[$block findInst ${prefix}_$kind] getMaster] getWidth] / double($dbu)}]
    }
    set cell_x [expr {$core_x0 + round(($x - $width / 2 - $core_x0) / $site_width) * $site_width}]
    foreach kind $row {
      set inst [$block findInst ${prefix}_$kind]
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  if {[dict size $cells] != [llength [concat {*}$cluster_rows]]} {
    error "spare_cells: the cluster rows do not hold the group's [dict size $cells] cells"
  }

  # Channel groups join their fence
  if {$fence ne ""} {
    set group [$block findGroup $fence]
    if {$group eq "NULL"} {
      error "spare_cells: fence $fence has no group"
    }
    dict for {kind master} $cells {
      $group addInst [$block findInst ${prefix}_$kind]
    }
  }
  puts [format "spare_cells: %-8s %-13s at (%7.2f, %7.2f) um" $prefix $region $x $y]
  incr number
}

global_connect
puts "spare_cells: $number groups, $count cells ([llength $columns] per band row, $fences in channel fences, $gaps in open gaps)"
