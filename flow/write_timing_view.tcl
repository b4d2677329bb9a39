set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# One corner per session. With a second corner loaded, every view would get the slow
# corner's clock-to-output.
foreach vt {LVT RVT SLVT} {
  foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$stem
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_def $::env(DEF)
read_spef $::env(SPEF)

# Port budgets count from the tree's mean latency, which the constraints read once parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model would otherwise carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# The writing tool's own session options (VIEW_OPTIONS, required): gates are timed as sign-off
# times them.
source $::env(VIEW_OPTIONS)
write_timing_model -library_name bsc_$corner $::env(LIB)
