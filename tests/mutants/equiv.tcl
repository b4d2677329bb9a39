source [file join [file dirname [info script]] side.tcl]

set defines {}
set checks none
set assumes {}
if {$::env(ASSUME) ne ""} {
  set defines [list -D $::env(ASSUME)]
  set checks assume
  set assumes -set-assumes
}

# COPIES
read_side gold $::env(GOLD_FILES) $defines $checks
read_side gate $::env(GATE_FILES) $defines $checks
load_sides

# PAIRING AND INDUCTION
yosys equiv_make -blacklist $::env(UNPAIRED) gold gate equiv
yosys hierarchy -top equiv
yosys dffunmap
yosys equiv_simple -seq 2 {*}$assumes
yosys equiv_induct -seq $::env(DEPTH) {*}$assumes
yosys equiv_status -assert
