# SAMPLE LINK
set sample_inputs   [get_ports {s_valid s_first s_last s_data[*]}]
set sample_outputs  [get_ports s_ready]

# REPORT LINK
set report_inputs   [get_ports rpt_ready]
set report_outputs  [get_ports {rpt_valid rpt_last rpt_data[*]}]

# BEAM COMMAND LINK
set beam_inputs     [get_ports beam_ready]
set beam_outputs    [get_ports {beam_valid beam_data[*]}]

# CONTROL PORT
set control_inputs  [get_ports {ctrl_awvalid ctrl_awaddr[*] ctrl_awprot[*]
                                ctrl_wvalid ctrl_wdata[*] ctrl_wstrb[*]
                                ctrl_bready
                                ctrl_arvalid ctrl_araddr[*] ctrl_arprot[*]
                                ctrl_rready}]
set control_outputs [get_ports {ctrl_awready ctrl_wready ctrl_bvalid ctrl_bresp[*]
                                ctrl_arready ctrl_rvalid ctrl_rdata[*] ctrl_rresp[*]
                                ctrl_irq}]

# RESETS
set reset_inputs    [get_ports {core_rst_n ctrl_rst_n}]

# SCAN
# Chain 7 holds the ctrl_clk flops, chains 0 to 6 the core_clk flops.
set scan_core_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_ctrl_inputs  [get_ports scan_in[7]]
set scan_ctrl_outputs [get_ports scan_out[7]]
