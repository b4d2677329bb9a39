ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(ROOT)/build
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

PLATFORM_DIR  := $(BUILD)/platform/asap7_m7
SYNTH_DIR     := $(BUILD)/bsc/synth
FLOORPLAN_DIR := $(BUILD)/bsc/floorplan
PLACE_DIR     := $(BUILD)/bsc/place

RTL_FILES := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
SYNTH_SDC := $(ROOT)/constraints/bsc_func.sdc
FLOW_SDC  := $(ROOT)/constraints/bsc_flow.sdc

CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef

include $(ROOT)/tools/tools.mk

.PHONY: all model platform synth floorplan place cts route final ci clean

all: place

# MODEL
model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --engines 2 --out tests/cases

# PLATFORM
platform: $(PLATFORM_DIR)/.done

$(PLATFORM_DIR)/.done: flow/make_platform.py
	$(PYTHON) flow/make_platform.py --out $(PLATFORM_DIR)
	touch $@

# SYNTHESIS
synth: $(SYNTH_DIR)/bsc.v

$(SYNTH_DIR)/bsc.v: $(PLATFORM_DIR)/.done $(RTL_FILES) $(SYNTH_SDC) constraints/bsc_ports.tcl tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/netlist_cells.py --netlist $@ $(addprefix --lef ,$(CELL_LEFS)) --out $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

# FLOORPLAN
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

$(FLOORPLAN_DIR)/floorplan.mk: $(SYNTH_DIR)/bsc.v flow/floorplan.py flow/netlist_cells.py
	$(PYTHON) flow/floorplan.py --netlist $< $(addprefix --lef ,$(CELL_LEFS)) --out $(FLOORPLAN_DIR)

$(ORFS_RESULTS)/2_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.mk $(SYNTH_DIR)/bsc.v $(FLOW_SDC) $(SYNTH_SDC) \
                                 flow/config.mk flow/pins.tcl flow/pin_order.txt flow/tapcell.tcl flow/pdn.tcl \
                                 $(wildcard flow/scan_swap.tcl)
	rm -rf $(BUILD)/bsc/orfs
	mkdir -p $(ORFS_RESULTS)
	cp -p $(SYNTH_DIR)/bsc.v $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(FLOW_SDC)' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(orfs_command) floorplan

# PLACEMENT
place: $(PLACE_DIR)/bsc.def

$(PLACE_DIR)/bsc.def: $(ORFS_RESULTS)/2_floorplan.odb $(wildcard flow/scan_stitch.tcl) flow/first_place.tcl flow/release_fences.tcl flow/export_def.tcl \
                      flow/read_placed.tcl flow/report_placed.tcl flow/save_image.tcl
	rm -f $(ORFS_RESULTS)/3_*
	mkdir -p $(PLACE_DIR)
	$(orfs_command) place
	ODB=$(ORFS_RESULTS)/3_place.odb DEF=$@ NETLIST=$(PLACE_DIR)/bsc.v $(layout_session) flow/export_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ SDC=$(SYNTH_SDC) \
	  openroad -threads $(THREADS) -exit flow/report_placed.tcl > $(PLACE_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(PLACE_DIR)/timing.rpt; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ IMAGE=$(PLACE_DIR)/bsc_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui flow/save_image.tcl > $(PLACE_DIR)/image.log 2>&1

# LATER STAGES
cts route final:
	@echo "make $@: the flow ends at placement for now; build/bsc/place/bsc.def is the last result" >&2
	@exit 1

ci: model place

clean:
	rm -rf $(BUILD)/bsc
