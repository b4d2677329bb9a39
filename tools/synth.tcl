# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first and is the only flavour with registers, so that every flop and the
# clock tree's cells are LVT. RVT adds logic only, and SLVT is left to timing repair.
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# The scan swap needs a DFFHQN twin for every flop, and DFFHQx4 has none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# DESIGN
# Registers stay as written until the outline is frozen, so that the structural checks
# can pair every flop with its RTL.
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

read_rtl -top bsc {*}$rtl_files
link_design bsc
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort medium -stages $out_dir/stages

report_results
write_netlist -flat -paths $out_dir/bsc.v
write_register_record -flat $out_dir/registers.tsv
