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

# The platform sets its own list after this file is read, so override it. DFFHQx4 and
# DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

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
export POST_DETAIL_PLACE_TCL  = $(BSC_FLOW)/release_fences.tcl

ifneq ($(wildcard $(BSC_FLOW)/scan_stitch.tcl),)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BSC_FLOW)/first_place.tcl
export SCAN_CHAIN_FILE               = $(BSC_BUILD)/bsc/place/scan_chains.txt
endif
