ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(ROOT)/build
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

PLATFORM_DIR  := $(BUILD)/platform/asap7_m7
SYNTH_DIR     := $(BUILD)/bsc/synth
FLOORPLAN_DIR := $(BUILD)/bsc/floorplan
PLACE_DIR     := $(BUILD)/bsc/place
CTS_DIR       := $(BUILD)/bsc/cts
ROUTE_DIR     := $(BUILD)/bsc/route
FINAL_DIR     := $(BUILD)/bsc/final

RTL_FILES := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
SYNTH_SDC := $(ROOT)/constraints/bsc_func.sdc
FLOW_SDC  := $(ROOT)/constraints/bsc_flow.sdc

CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef

include $(ROOT)/tools/tools.mk

.PHONY: all model platform synth floorplan place cts route final ci signoff clean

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
# The outline is frozen at RTL freeze: 549 rows give a core of 300.78 x 148.23 um and a die of
# 305.10 x 152.55 um. With OUTLINE_ROWS empty the script sizes the core from the netlist at 52%.
OUTLINE_ROWS ?= 549

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

$(FLOORPLAN_DIR)/floorplan.mk: $(SYNTH_DIR)/bsc.v flow/floorplan.py flow/netlist_cells.py
	$(PYTHON) flow/floorplan.py --netlist $< $(addprefix --lef ,$(CELL_LEFS)) $(if $(OUTLINE_ROWS),--rows $(OUTLINE_ROWS)) --out $(FLOORPLAN_DIR)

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

# CLOCK TREE
cts: $(CTS_DIR)/bsc.def

$(CTS_DIR)/bsc.def: $(PLACE_DIR)/bsc.def flow/macro_clocks_off.tcl flow/cts_repair.tcl \
                    flow/read_layout.tcl flow/report_layout.tcl
	rm -f $(ORFS_RESULTS)/4_*
	mkdir -p $(CTS_DIR)
	$(orfs_command) cts
	ODB=$(ORFS_RESULTS)/4_cts.odb DEF=$@ NETLIST=$(CTS_DIR)/bsc.v $(layout_session) flow/export_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ SDC=$(FLOW_SDC) PARASITICS=placement \
	  openroad -threads $(THREADS) -exit flow/report_layout.tcl > $(CTS_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(CTS_DIR)/timing.rpt; rm -f $@; exit 1)

# ROUTING
# Global routing runs on its own first, so that an overflow stops the flow before detailed routing.
route: $(ROUTE_DIR)/bsc.def

$(ROUTE_DIR)/bsc.def: $(CTS_DIR)/bsc.def flow/global_route_layers.tcl
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide
	mkdir -p $(ROUTE_DIR)
	$(orfs_command) grt
	$(orfs_command) route
	ODB=$(ORFS_RESULTS)/5_route.odb DEF=$@ NETLIST=$(ROUTE_DIR)/bsc.v $(layout_session) flow/export_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ SDC=$(FLOW_SDC) PARASITICS=extracted SPEF=$(ROUTE_DIR)/bsc.spef \
	  openroad -threads $(THREADS) -exit flow/report_layout.tcl > $(ROUTE_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(ROUTE_DIR)/timing.rpt; rm -f $@; exit 1)

# FINAL
final: $(FINAL_DIR)/bsc.gds

$(FINAL_DIR)/bsc.gds: $(ROUTE_DIR)/bsc.def flow/final_image.tcl
	rm -f $(ORFS_RESULTS)/6_*
	mkdir -p $(FINAL_DIR)
	$(orfs_command) finish
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/bsc.def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/bsc.v
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DIR)/bsc.def SDC=$(FLOW_SDC) PARASITICS=extracted SPEF=$(FINAL_DIR)/bsc.spef \
	  openroad -threads $(THREADS) -exit flow/report_layout.tcl > $(FINAL_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(FINAL_DIR)/timing.rpt; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DIR)/bsc.def IMAGE=$(FINAL_DIR)/bsc.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui flow/final_image.tcl > $(FINAL_DIR)/image.log 2>&1
	cp $(ORFS_RESULTS)/6_final.gds $@

# VERIFICATION
.PHONY: equiv scan-flush scan-flush-bad xcheck xcheck-netlist xcheck-bad checks checks-bad \
        check-placed check-placed-bad

MACRO_MODEL = $(ROOT)/tb/models/fakeram_256x64.sv
CHECK_DIR   = $(BUILD)/bsc/checks

# Equivalence of a netlist with the RTL, with scan held off and scan_out left out of both.
EQUIV_NETLIST ?= $(PLACE_DIR)/bsc.v

equiv:
	test -s $(EQUIV_NETLIST) || (echo "equiv: no netlist $(EQUIV_NETLIST)" >&2; exit 1)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(equiv_reference_command) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	$(PYTHON) flow/drop_ports.py --netlist $(EQUIV_NETLIST) --port scan_out --out $(EQUIV_DIR)/in/bsc.v
	$(equiv_job_command)
	$(equiv_command) > $(EQUIV_DIR)/run.log 2>&1 || (tail -5 $(EQUIV_DIR)/run.log; exit 1)
	tail -1 $(EQUIV_DIR)/run.log

# Scan shift through every chain of a netlist.
SCAN_DIR      = $(BUILD)/bsc/scan
SCAN_NETLIST ?= $(PLACE_DIR)/bsc.v
SCAN_CHAINS  ?= $(PLACE_DIR)/scan_chains.txt

scan-flush:
	rm -rf $(SCAN_DIR)
	$(PYTHON) flow/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --macros $(MACRO_MODEL) --out $(SCAN_DIR)
	$(scan_sim_command) > $(SCAN_DIR)/sim.log 2>&1 || (grep -v "^warning" $(SCAN_DIR)/sim.log | tail -20; exit 1)
	grep "SCAN FLUSH PASS" $(SCAN_DIR)/sim.log

# Chain 2 loses its flop at position 100 and the later positions close up, so the bench expects
# that chain one cycle early and must fail.
SCAN_BAD_DIR = $(BUILD)/bsc/scan_bad

scan-flush-bad:
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	awk '$$1 == 2 && $$2 == 100 {next} $$1 == 2 && $$2 > 100 {$$2 = $$2 - 1} {print}' $(SCAN_CHAINS) \
	  > $(SCAN_BAD_DIR)/scan_chains.txt
	if $(MAKE) --no-print-directory scan-flush SCAN_DIR=$(SCAN_BAD_DIR)/run SCAN_CHAINS=$(SCAN_BAD_DIR)/scan_chains.txt \
	  > $(SCAN_BAD_DIR)/make.log 2>&1; then \
	  echo "scan-flush-bad: the flush passed with a flop missing from the chain file"; exit 1; fi
	grep "SCAN FLUSH FAIL" $(SCAN_BAD_DIR)/run/sim.log

# Four-state check that every output is known after reset, on the RTL and on a netlist.
XCHECK_DIR      = $(BUILD)/bsc/xcheck
XCHECK_BENCH    = $(ROOT)/tests/xcheck/bsc_xcheck_tb.sv
XCHECK_NETLIST ?= $(PLACE_DIR)/bsc.v

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(xcheck_rtl_command) > $(XCHECK_DIR)/rtl.log 2>&1 || (tail -20 $(XCHECK_DIR)/rtl.log; exit 1)
	grep "XCHECK PASS" $(XCHECK_DIR)/rtl.log

# On a stitched netlist scan_out shows the last flop of each chain, which may have no reset, so
# +stitched leaves it out.
xcheck-netlist:
	mkdir -p $(XCHECK_DIR)
	$(PYTHON) flow/netlist_sim_files.py --netlist $(XCHECK_NETLIST) --macros $(MACRO_MODEL) --out $(XCHECK_DIR)
	$(xcheck_netlist_command) +stitched > $(XCHECK_DIR)/netlist.log 2>&1 || (tail -20 $(XCHECK_DIR)/netlist.log; exit 1)
	grep "XCHECK PASS" $(XCHECK_DIR)/netlist.log

# With +skip_reset no reset is ever asserted, so the outputs stay unknown and the bench must fail.
xcheck-bad:
	mkdir -p $(XCHECK_DIR)
	if $(xcheck_rtl_command) +skip_reset > $(XCHECK_DIR)/bad.log 2>&1; then \
	  echo "xcheck-bad: the bench passed without a reset"; exit 1; fi
	grep "XCHECK FAIL" $(XCHECK_DIR)/bad.log

# Grid tracks, layers and SLVT share on the newest layout: the final one once it exists, else
# the placed one. A final DEF without its GDS fails the layer check.
LAYOUT_DIR      = $(if $(wildcard $(FINAL_DIR)/bsc.def),$(FINAL_DIR),$(PLACE_DIR))
LAYOUT_GDS      = $(if $(wildcard $(FINAL_DIR)/bsc.def),--gds $(FINAL_DIR)/bsc.gds)
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

checks:
	@status=0; \
	$(PYTHON) flow/check_grid.py --def $(LAYOUT_DIR)/bsc.def --lef $(TECH_LEF) || status=1; \
	$(KLAYOUT_PYTHON) flow/check_layers.py --lef $(TECH_LEF) $(CELL_LEFS) --def $(LAYOUT_DIR)/bsc.def $(LAYOUT_GDS) \
	  || status=1; \
	$(PYTHON) flow/check_slvt.py --def $(LAYOUT_DIR)/bsc.def --lef $(TECH_LEF) $(CELL_LEFS) || status=1; \
	exit $$status

checks-bad:
	sh tests/checks_bad/run.sh $(PLATFORM_DIR) $(KLAYOUT_PYTHON)

# Constraints, macros, supply pins and legality of the placed design.
check-placed:
	mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DIR)/bsc.def SDC=$(SYNTH_SDC) \
	  openroad -threads $(THREADS) -exit flow/check_placed.tcl > $(CHECK_DIR)/placed.log 2>&1 \
	  || (grep -E "^(FAIL|placed check)" $(CHECK_DIR)/placed.log; tail -3 $(CHECK_DIR)/placed.log; exit 1)
	grep -E "^(PASS|FAIL|placed check)" $(CHECK_DIR)/placed.log

check-placed-bad:
	$(PYTHON) tests/placed_bad/plant.py --def $(PLACE_DIR)/bsc.def --sdc $(SYNTH_SDC) --out $(CHECK_DIR)/placed_bad
	if PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECK_DIR)/placed_bad/bsc.def SDC=$(CHECK_DIR)/placed_bad/bsc.sdc \
	  openroad -threads $(THREADS) -exit flow/check_placed.tcl > $(CHECK_DIR)/placed_bad.log 2>&1; then \
	  echo "check-placed-bad: the check passed a layout with planted faults"; exit 1; fi
	grep -E "^(FAIL|placed check)" $(CHECK_DIR)/placed_bad.log | cut -c1-240
	for check in sdc endpoints macros supply placement; do \
	  grep -q "^FAIL $$check " $(CHECK_DIR)/placed_bad.log || { echo "check-placed-bad: no FAIL for $$check"; exit 1; }; \
	done

# CONTINUOUS INTEGRATION
# The function groups of sign-off come first, then the flow through placement and the placed
# design's checks.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	$(PYTHON) model/check_model.py
	signoff run signoff/bsc.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff_ci -j $(THREADS)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-placed
	$(PYTHON) flow/check_floorplan.py
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory scan-flush xcheck xcheck-netlist checks
	$(MAKE) --no-print-directory scan-flush-bad xcheck-bad checks-bad check-placed-bad
	signoff run signoff/bsc.toml --early $(PLACE_DIR)/bsc.def -j $(THREADS)

# SIGN-OFF
# The whole flow to GDS, the sign-off command on it, then the project's own scripts on the
# final netlist and layout.
SIGNOFF_OUT ?= $(BUILD)/signoff/bsc

signoff: final
	signoff run signoff/bsc.toml -j $(THREADS) --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_DIR)/bsc.v
	$(MAKE) --no-print-directory xcheck xcheck-netlist XCHECK_NETLIST=$(FINAL_DIR)/bsc.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_DIR)/bsc.v
	$(MAKE) --no-print-directory checks
	$(PYTHON) flow/check_floorplan.py --def $(FINAL_DIR)/bsc.def

include $(ROOT)/tools/checks.mk

clean:
	rm -rf $(BUILD)/bsc
