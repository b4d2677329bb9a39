source [file join [file dirname [info script]] side.tcl]

read_side design $::env(FILES) [list -D $::env(ASSUME)] assert
yosys design -load design
yosys miter -assert -flatten design invariant
write_aig invariant $::env(AIG)
