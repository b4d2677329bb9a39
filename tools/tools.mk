# SYNTHESIS
GATESYN = gatesyn

synth_command = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(GATESYN) $(ROOT)/tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES)

# LAYOUT
# The stock flow runs on the layout tool. The netlist and its SDC are handed over as already
# made, so that the flow starts from the synthesized netlist.
LAYPNR = /usr/local/bin/laypnr
ORFS_RESULTS = $(BUILD)/bsc/orfs/results/asap7/bsc/base

orfs_command = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(BUILD)/bsc/orfs \
  BSC_BUILD=$(BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Sessions on a saved step: the layout tool reads its own database, and DEF goes out.
layout_session = $(LAYPNR) -threads $(THREADS) -exit
