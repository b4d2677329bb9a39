# instance pin net role
# LAST_WRITE REGISTER
spare_8_dff0 CLK clknet_leaf_5_ctrl_clk clock
spare_8_dff0 SE net7529 scan
spare_8_dff0 SI u_ctrl_axi._0071_ scan
spare_8_dff0 D eco2_last_write_d function
spare_8_dff0 QN eco2_last_write_n function
u_ctrl_axi.core_wdata[24]$_DFFE_PP_ SI eco2_last_write_n scan
spare_8_nand1 A _2684_ function
spare_8_nand1 B eco2_last_write function
spare_8_nand1 Y eco2_keep_n function
spare_8_aoi0 A1 _2686_ function
spare_8_aoi0 A2 eco2_keep_n function
spare_8_aoi0 B1 u_ctrl_axi._0208_ function
spare_8_aoi0 B2 u_ctrl_axi._0208_ function
spare_8_aoi0 Y eco2_last_write_d function
spare_8_inv0 A eco2_last_write_n function
spare_8_inv0 Y eco2_last_write function
# WRITE REQUEST
spare_7_inv0 A net154 function
spare_7_inv0 Y eco2_awvalid_n function
spare_7_aoi0 A1 net139 function
spare_7_aoi0 A2 eco2_last_write function
spare_7_aoi0 B1 eco2_awvalid_n function
spare_7_aoi0 B2 eco2_awvalid_n function
spare_7_aoi0 Y eco2_awvalid function
u_ctrl_axi._1257_ B eco2_awvalid function
# ID BIT 8
spare_52_nand0 A u_regs._0567_ function
spare_52_nand0 B u_regs._0587_ function
spare_52_nand0 Y eco2_id_bit8_n function
spare_52_inv0 A eco2_id_bit8_n function
spare_52_inv0 Y eco2_id_bit8 function
u_regs._3252_ A3 eco2_id_bit8 function
