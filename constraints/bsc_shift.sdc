source [file join [file dirname [info script]] bsc_ports.tcl]

# CLOCKS
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]

# The tester runs ctrl_clk at the core_clk frequency and in phase with it during shift.
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 1 [get_ports ctrl_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The top level delivers the two clock pins within 20 ps of each other, and that skew is added
# to the margin of every path between the clocks, in both directions.
set_clock_uncertainty -from core_clk -to ctrl_clk -setup 55
set_clock_uncertainty -from core_clk -to ctrl_clk -hold 28
set_clock_uncertainty -from ctrl_clk -to core_clk -setup 55
set_clock_uncertainty -from ctrl_clk -to core_clk -hold 28

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive for the whole shift.
set_case_analysis 1 $reset_inputs

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set port_delay [expr {0.2 * $shift_period}]

set core_inputs  [concat $sample_inputs $report_inputs $beam_inputs $scan_core_inputs]
set core_outputs [concat $sample_outputs $report_outputs $beam_outputs $scan_core_outputs]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CTRL_CLK INTERFACES
set ctrl [at_mean_arrival ctrl_clk]

set ctrl_inputs  [concat $control_inputs $scan_ctrl_inputs]
set ctrl_outputs [concat $control_outputs $scan_ctrl_outputs]
set_input_delay {*}$ctrl -max $port_delay $ctrl_inputs
set_input_delay {*}$ctrl -min 0 $ctrl_inputs
set_output_delay {*}$ctrl -max $port_delay $ctrl_outputs
set_output_delay {*}$ctrl -min 0 $ctrl_outputs
