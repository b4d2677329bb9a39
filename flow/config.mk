BSC_FLOW  := $(abspath $(dir $(DESIGN_CONFIG)))
BSC_ROOT  := $(abspath $(BSC_FLOW)/..)
BSC_BUILD ?= $(BSC_ROOT)/build

# DESIGN
export DESIGN_NAME     = bsc
export DESIGN_NICKNAME = bsc
export PLATFORM        = asap7
export PLATFORM_DIR    = $(BSC_BUILD)/platform/asap7_m7

# LIBRARIES
# LVT is the base flavour, for the flops and the clock tree. SLVT is there for timing repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Setup is judged at SS and hold at SS and FF. The SRAM's one view serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, so override it. DFFHQx4 and
# DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# REPORTS
# The flow's metric reports are skipped, since each stage writes its own timing report.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(BSC_BUILD)/bsc/synth/bsc.v
export SDC_FILE            = $(BSC_ROOT)/constraints/bsc_flow.sdc

# FLOORPLAN
# Die and core come from the outline that floorplan.py derives from the netlist.
include $(BSC_BUILD)/bsc/floorplan/floorplan.mk
export FOOTPRINT_TCL       = $(BSC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BSC_BUILD)/bsc/floorplan/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(BSC_FLOW)/tapcell.tcl
export PDN_TCL             = $(BSC_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

ifneq ($(wildcard $(BSC_FLOW)/scan_swap.tcl),)
export POST_FLOORPLAN_TCL = $(BSC_FLOW)/scan_swap.tcl
endif

# PLACEMENT
export PLACE_DENSITY          = 0.60
export POST_RESIZE_TCL        = $(BSC_FLOW)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = $(BSC_FLOW)/release_fences.tcl

ifneq ($(wildcard $(BSC_FLOW)/scan_stitch.tcl),)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BSC_FLOW)/first_place.tcl
export SCAN_CHAIN_FILE               = $(BSC_BUILD)/bsc/place/scan_chains.txt
endif

# CLOCK TREE
# The tree builder's own rule would reach only the top two levels. cts_repair.tcl gives every
# trunk and branch net a rule of its own instead.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL            = $(BSC_FLOW)/macro_clocks_off.tcl
export POST_CTS_TCL           = $(BSC_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BSC_SDC_FILE           = $(BSC_ROOT)/constraints/bsc_flow.sdc
export HOLD_SLACK_MARGIN      = 5

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BSC_FLOW)/global_route_layers.tcl

# FINISH
# Plain filler cells of all three flavours close every row, since a filler must match the
# implant of its neighbours. Decap cells put in after routing can break spacing to wires. The
# platform would add its decaps after this file is read.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
