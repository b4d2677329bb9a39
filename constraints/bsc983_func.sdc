# Speed grade 983.04 MHz: core_clk at 1,017.25 ps, ctrl_clk at twice that. The port budgets stay in
# picoseconds, since they come from the neighbors' wires and output stages.
set core_period 1017.25
source [file join [file dirname [info script]] bsc_func.sdc]
