# WIRE TRANSFER
# A wire goes from the routing session to the ECO database as the decoder's own sequence of
# paths, points, vias and patches, so the database rebuilds it exactly as the router wrote it.
proc dump_wire {channel net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco2: net [$net getName] has no wire to transfer"
  }
  puts $channel "net [$net getName]"
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE break \
      $::odb::dbWireDecoder_PATH {
        puts $channel "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } $::odb::dbWireDecoder_JUNCTION {
        puts $channel "junction [$decoder getJunctionValue] [$decoder getWireType]"
      } $::odb::dbWireDecoder_POINT {
        puts $channel "point [$decoder getJunctionId] [$decoder getPoint]"
      } $::odb::dbWireDecoder_POINT_EXT {
        puts $channel "point_ext [$decoder getJunctionId] [$decoder getPoint_ext]"
      } $::odb::dbWireDecoder_TECH_VIA {
        puts $channel "tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]"
      } $::odb::dbWireDecoder_RECT {
        puts $channel "rect [$decoder getRect]"
      } $::odb::dbWireDecoder_ITERM - $::odb::dbWireDecoder_BTERM {
      } default {
        error "eco2: net [$net getName] has wire opcode $opcode, which the transfer does not carry"
      }
  }
  puts $channel "end"
}

proc load_wires {path block} {
  set tech [[$block getDb] getTech]
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    set words [split $line]
    switch -- [lindex $words 0] {
      net {
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          error "eco2: routed net [lindex $words 1] is not in the ECO database"
        }
        if {[$net getWire] ne "NULL"} {
          error "eco2: net [lindex $words 1] still has a wire"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions [dict create]
      }
      path {
        $encoder newPath [$tech findLayer [lindex $words 1]] [lindex $words 2]
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $words 1]] [lindex $words 2]
      }
      point {
        dict set junctions [lindex $words 1] [$encoder addPoint [lindex $words 2] [lindex $words 3]]
      }
      point_ext {
        dict set junctions [lindex $words 1] \
          [$encoder addPoint [lindex $words 2] [lindex $words 3] [lindex $words 4]]
      }
      tech_via {
        dict set junctions [lindex $words 1] [$encoder addTechVia [$tech findVia [lindex $words 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $words 1 4]
      }
      end {
        $encoder end
        incr count
      }
      default {
        error "eco2: unknown line in $path: $line"
      }
    }
  }
  close $channel
  return $count
}
