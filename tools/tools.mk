# SYNTHESIS
GATESYN = gatesyn

synth_version = $(shell $(GATESYN) --version)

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
  SDC_FILE=$(FLOW_SDC) \
  BSC_SDC_FILE=$(FLOW_SDC) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# The results that a stage starts from are taken as current, so that the flow never redoes an
# earlier stage whose output the stamps found unchanged.
orfs_current = $(foreach suffix,odb sdc,-o $(ORFS_RESULTS)/$(1).$(suffix))

# Sessions on a saved step: the layout tool reads its own database, and DEF goes out.
layout_session = $(LAYPNR) -threads $(THREADS) -exit

# Timing views are written with the session options in tools/view_options.tcl, so that the views
# time gates as sign-off's timer does.
view_session = VIEW_OPTIONS=$(ROOT)/tools/view_options.tcl $(LAYPNR) -threads $(THREADS) -exit

# Stamps record the version, so that a new release redoes the stages it runs.
layout_version = $(shell $(LAYPNR) --version)

# ECO 1
# The changed copy is synthesized by the same script, and the stock flow's final stage runs on the
# ECO's routed database in a work folder of its own.
eco_synth_command = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(GATESYN) $(ROOT)/tools/synth.tcl $(ECO_SYNTH) \
  $(SYNTH_SDC) $(ECO_RTL_FILES)

ECO_ORFS_RESULTS = $(ECO_DIR)/orfs/results/asap7/bsc/base

eco_orfs_command = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ECO_DIR)/orfs \
  BSC_BUILD=$(BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  $(foreach file,1_2_yosys.v 1_2_yosys.sdc 5_route.odb 5_route.sdc,-o $(ECO_ORFS_RESULTS)/$(file))
