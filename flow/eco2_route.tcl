# Routing session of a metal-only change, read from DEF in a scratch database. Every net that the
# change left alone becomes special, its wiring fixed shapes that the router must respect and can
# never rip up, so only the changed nets are routed. Their wires go back to the ECO database.
source $::env(FLOW_DIR)/eco2_wires.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# The global router takes its clock nets from timing.
foreach vt {LVT RVT SLVT} {
  foreach stem [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$stem
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_sdc $::env(SDC)

set channel [open $::env(TOUCHED)]
set touched [split [string trim [read $channel]] \n]
close $channel

# HELD NETS
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held as special wiring, $held_shapes shapes"

# ROUTING
# Signal nets on M2 to M5 (M1 carries no routing in this flow), clock nets on M4 and M5, and no
# congestion iterations: an overflow stops the session.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -congestion_iterations 0 -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(DRC_REPORT) -verbose 1

set channel [open $::env(WIRES) w]
foreach name $touched {
  dump_wire $channel [$block findNet $name]
}
close $channel
puts "eco2_route: [llength $touched] wires written"
