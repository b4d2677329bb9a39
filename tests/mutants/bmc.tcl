source [file join [file dirname [info script]] side.tcl]

read_side gold $::env(GOLD_FILES) {} none
read_side gate $::env(GATE_FILES) {} none
load_sides

# EVERY PAIRED SIGNAL AS AN ASSERTION
yosys equiv_make -make_assert -blacklist $::env(UNPAIRED) gold gate equiv
yosys hierarchy -top equiv
yosys miter -assert -flatten equiv bmc
write_aig bmc $::env(AIG)
