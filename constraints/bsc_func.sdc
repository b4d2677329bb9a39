source [file join [file dirname [info script]] bsc_ports.tcl]

# CLOCKS
# The speed grade sets its own period before it reads this file.
if {![info exists core_period]} {
  set core_period 1162.57
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

# ctrl_clk is core_clk divided by 2 outside the block and arrives on its own port, with rising
# edges aligned to every other core_clk rising edge. Paths between the clocks take one core period.
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 2 [get_ports ctrl_clk]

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
# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 465 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 465 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

set_input_delay {*}$core -max 580 $report_inputs
set_input_delay {*}$core -min 0 $report_inputs
set_output_delay {*}$core -max 580 $report_outputs
set_output_delay {*}$core -min 0 $report_outputs

set_input_delay {*}$core -max 630 $beam_inputs
set_input_delay {*}$core -min 0 $beam_inputs
set_output_delay {*}$core -max 630 $beam_outputs
set_output_delay {*}$core -min 0 $beam_outputs

set core_scan_delay [expr {0.2 * $core_period}]
set_input_delay {*}$core -max $core_scan_delay $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max $core_scan_delay $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

# CTRL_CLK INTERFACES
set ctrl [at_mean_arrival ctrl_clk]
set ctrl_period [expr {2 * $core_period}]

set_input_delay {*}$ctrl -max 1050 $control_inputs
set_input_delay {*}$ctrl -min 0 $control_inputs
set_output_delay {*}$ctrl -max 1050 $control_outputs
set_output_delay {*}$ctrl -min 0 $control_outputs

set ctrl_scan_delay [expr {0.2 * $ctrl_period}]
set_input_delay {*}$ctrl -max $ctrl_scan_delay $scan_ctrl_inputs
set_input_delay {*}$ctrl -min 0 $scan_ctrl_inputs
set_output_delay {*}$ctrl -max $ctrl_scan_delay $scan_ctrl_outputs
set_output_delay {*}$ctrl -min 0 $scan_ctrl_outputs

# RESETS
# core_rst_n and ctrl_rst_n are asynchronous and feed only the first stage of their own two-flop
# synchronizer. The bound keeps the pin within one core cycle of that flop, so that a reset is seen
# on the second rising edge as the interface requires.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period

# The synchronizer's first stage may go metastable on an asynchronous pin, so its hold check has
# no meaning.
set_false_path -hold -from $reset_inputs
