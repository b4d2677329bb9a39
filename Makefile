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

.PHONY: all model platform synth floorplan place cts groute route final handoff ci signoff clean

all: place

# CONTENT STAMPS
# Each stage waits on a stamp that holds its settings and the hashes of its inputs, and the
# stamp is rewritten only when that text changes, so a checkout or a touch redoes nothing. The
# stamp is written while make expands its recipe, so that make -n and -q bring stamps up to
# date too and print nothing for them. Files given as the second argument are hashed without
# being prerequisites, and a missing file is left out of the text.
#
# make -n and -q cannot know whether a stage will write the same output again, so there a
# stage counts as due when the one before it is (see DRY RUN). The stage's target, the third
# argument, is touched when the stage before it was redone and its stamp stayed the same, so
# that a dry run takes it as current.
STAMP_DIR := $(BUILD)/stamps
DRY_RUN   := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

define write_stamp
$(shell mkdir -p $(STAMP_DIR) && \
  { printf '%s\n' '$(strip $(1))'; cd $(ROOT) && \
    sha256sum $(patsubst $(ROOT)/%,%,$(filter-out FORCE,$^) $(2)) 2>/dev/null; } > $@.new; \
  if cmp -s $@.new $@; then \
    rm $@.new; $(if $(3),$(if $(DRY_RUN),,[ -e $(3) ] && [ $(3) -ot $< ] && touch $(3);)) \
  else mv $@.new $@; fi)
endef

FORCE:

# Stages of the layout read the constraints, the platform and the flow settings at every step.
LAYOUT_INPUTS   = $(PLATFORM_DIR)/.done flow/config.mk $(FLOW_SDC) $(SYNTH_SDC) constraints/bsc_ports.tcl
LAYOUT_SETTINGS = $(layout_version) flow $(FLOW_HOME)

.DELETE_ON_ERROR:

# MODEL
model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --engines 2 --out tests/cases

# PLATFORM
platform: $(PLATFORM_DIR)/.done

# The platform's own stamp lists the hash of every file in it, so the synthesis stamp changes
# only when the platform's content does.
$(STAMP_DIR)/platform: flow/make_platform.py FORCE
	+$(call write_stamp,flow $(FLOW_HOME))

$(PLATFORM_DIR)/.done: $(STAMP_DIR)/platform
	$(PYTHON) flow/make_platform.py --out $(PLATFORM_DIR)
	cd $(PLATFORM_DIR) && find . -type f ! -name .done | LC_ALL=C sort | xargs sha256sum > .done

# SYNTHESIS
synth: $(SYNTH_DIR)/bsc.v

$(STAMP_DIR)/synth: $(PLATFORM_DIR)/.done $(RTL_FILES) $(SYNTH_SDC) constraints/bsc_ports.tcl tools/synth.tcl FORCE
	+$(call write_stamp,$(synth_version),,$(SYNTH_DIR)/bsc.v)

$(SYNTH_DIR)/bsc.v: $(STAMP_DIR)/synth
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

$(STAMP_DIR)/outline: $(SYNTH_DIR)/bsc.v flow/floorplan.py flow/netlist_cells.py $(PLATFORM_DIR)/.done FORCE
	+$(call write_stamp,rows $(OUTLINE_ROWS),,$(FLOORPLAN_DIR)/floorplan.mk)

$(FLOORPLAN_DIR)/floorplan.mk: $(STAMP_DIR)/outline
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/bsc.v $(addprefix --lef ,$(CELL_LEFS)) $(if $(OUTLINE_ROWS),--rows $(OUTLINE_ROWS)) --out $(FLOORPLAN_DIR)

$(STAMP_DIR)/floorplan: $(FLOORPLAN_DIR)/floorplan.mk $(SYNTH_DIR)/bsc.v $(FLOW_SDC) $(SYNTH_SDC) \
                        flow/config.mk flow/pins.tcl flow/pin_order.txt flow/tapcell.tcl flow/pdn.tcl \
                        $(wildcard flow/scan_swap.tcl) $(LAYOUT_INPUTS) FORCE
	+$(call write_stamp,$(LAYOUT_SETTINGS),$(FLOORPLAN_DIR)/macros.tcl,$(ORFS_RESULTS)/2_floorplan.odb)

# Only the floorplan's own results are cleared. Later stages keep theirs until they are redone,
# and each stage's call marks the results that it starts from as current.
$(ORFS_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_*
	mkdir -p $(ORFS_RESULTS)
	cp -p $(SYNTH_DIR)/bsc.v $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(FLOW_SDC)' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(orfs_command) floorplan

# PLACEMENT
place: $(PLACE_DIR)/bsc.def

# Spare cell groups go in after the timed global placement when SPARE_CELLS is set, which only
# the low-power make does, so the other layouts keep their flow and their DEFs.
SPARE_CELLS ?=
ifneq ($(SPARE_CELLS),)
export POST_GLOBAL_PLACE_TCL := $(ROOT)/flow/spare_cells.tcl
endif

$(STAMP_DIR)/place: $(ORFS_RESULTS)/2_floorplan.odb $(wildcard flow/scan_stitch.tcl) flow/first_place.tcl flow/release_fences.tcl flow/export_def.tcl \
                    flow/read_placed.tcl flow/report_placed.tcl flow/save_image.tcl $(if $(SPARE_CELLS),flow/spare_cells.tcl) \
                    $(LAYOUT_INPUTS) FORCE
	+$(call write_stamp,$(LAYOUT_SETTINGS)$(if $(SPARE_CELLS), spares),,$(PLACE_DIR)/bsc.def)

$(PLACE_DIR)/bsc.def: $(STAMP_DIR)/place
	rm -f $(ORFS_RESULTS)/3_*
	mkdir -p $(PLACE_DIR)
	$(orfs_command) $(call orfs_current,2_floorplan) place
	ODB=$(ORFS_RESULTS)/3_place.odb DEF=$@ NETLIST=$(PLACE_DIR)/bsc.v $(layout_session) flow/export_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ SDC=$(SYNTH_SDC) \
	  openroad -threads $(THREADS) -exit flow/report_placed.tcl > $(PLACE_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(PLACE_DIR)/timing.rpt; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ IMAGE=$(PLACE_DIR)/bsc_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui flow/save_image.tcl > $(PLACE_DIR)/image.log 2>&1

# CLOCK TREE
cts: $(CTS_DIR)/bsc.def

$(STAMP_DIR)/cts: $(PLACE_DIR)/bsc.def flow/macro_clocks_off.tcl flow/cts_repair.tcl \
                  flow/read_layout.tcl flow/report_layout.tcl flow/export_def.tcl $(LAYOUT_INPUTS) FORCE
	+$(call write_stamp,$(LAYOUT_SETTINGS),,$(CTS_DIR)/bsc.def)

$(CTS_DIR)/bsc.def: $(STAMP_DIR)/cts
	rm -f $(ORFS_RESULTS)/4_*
	mkdir -p $(CTS_DIR)
	$(orfs_command) $(call orfs_current,3_place) cts
	ODB=$(ORFS_RESULTS)/4_cts.odb DEF=$@ NETLIST=$(CTS_DIR)/bsc.v $(layout_session) flow/export_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ SDC=$(FLOW_SDC) PARASITICS=placement \
	  openroad -threads $(THREADS) -exit flow/report_layout.tcl > $(CTS_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(CTS_DIR)/timing.rpt; rm -f $@; exit 1)

# ROUTING
# Global routing runs on its own first, so that an overflow stops the flow before detailed routing.
route: $(ROUTE_DIR)/bsc.def

$(STAMP_DIR)/route: $(CTS_DIR)/bsc.def flow/global_route_layers.tcl \
                    flow/read_layout.tcl flow/report_layout.tcl flow/export_def.tcl $(LAYOUT_INPUTS) FORCE
	+$(call write_stamp,$(LAYOUT_SETTINGS),,$(ROUTE_DIR)/bsc.def)

$(ROUTE_DIR)/bsc.def: $(STAMP_DIR)/route
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide
	mkdir -p $(ROUTE_DIR)
	$(orfs_command) $(call orfs_current,4_cts) grt
	$(orfs_command) $(call orfs_current,4_cts) route
	ODB=$(ORFS_RESULTS)/5_route.odb DEF=$@ NETLIST=$(ROUTE_DIR)/bsc.v $(layout_session) flow/export_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$@ SDC=$(FLOW_SDC) PARASITICS=extracted SPEF=$(ROUTE_DIR)/bsc.spef \
	  openroad -threads $(THREADS) -exit flow/report_layout.tcl > $(ROUTE_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(ROUTE_DIR)/timing.rpt; rm -f $@; exit 1)

# GLOBAL ROUTE ALONE
# Floorplan and tree changes are judged here, ahead of detailed routing.
groute: $(CTS_DIR)/bsc.def
	rm -f $(ORFS_RESULTS)/5_*
	$(orfs_command) $(call orfs_current,4_cts) grt

# FINAL
final: $(FINAL_DIR)/bsc.gds

# CTRL_CLOCK_TRIM puts that many buffers of the ctrl_clk delay chain on the faster flavour in the
# final stage, on the routed database. Only release 1.6's make sets it, so the other layouts
# keep their flow and their DEFs.
CTRL_CLOCK_TRIM ?=
ifneq ($(CTRL_CLOCK_TRIM),)
export CTRL_CLOCK_TRIM
export PRE_FINAL_REPORT_TCL := $(ROOT)/flow/ctrl_clock_trim.tcl
endif

$(STAMP_DIR)/final: $(ROUTE_DIR)/bsc.def flow/final_image.tcl flow/read_placed.tcl \
                    flow/read_layout.tcl flow/report_layout.tcl $(if $(CTRL_CLOCK_TRIM),flow/ctrl_clock_trim.tcl) \
                    $(LAYOUT_INPUTS) FORCE
	+$(call write_stamp,$(LAYOUT_SETTINGS)$(if $(CTRL_CLOCK_TRIM), trim $(CTRL_CLOCK_TRIM)),,$(FINAL_DIR)/bsc.gds)

$(FINAL_DIR)/bsc.gds: $(STAMP_DIR)/final
	rm -f $(ORFS_RESULTS)/6_*
	mkdir -p $(FINAL_DIR)
	$(orfs_command) $(call orfs_current,5_route) finish
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/bsc.def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/bsc.v
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DIR)/bsc.def SDC=$(FLOW_SDC) PARASITICS=extracted SPEF=$(FINAL_DIR)/bsc.spef \
	  openroad -threads $(THREADS) -exit flow/report_layout.tcl > $(FINAL_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(FINAL_DIR)/timing.rpt; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DIR)/bsc.def IMAGE=$(FINAL_DIR)/bsc.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui flow/final_image.tcl > $(FINAL_DIR)/image.log 2>&1
	cp $(ORFS_RESULTS)/6_final.gds $@

# PICTURE
# The small picture of the final layout that the README shows, scaled from the final stage's.
.PHONY: picture

picture: $(FINAL_DIR)/bsc.gds
	convert $(FINAL_DIR)/bsc.png -resize 640x -strip $(ROOT)/doc/bsc_layout.png

# VERIFICATION
.PHONY: equiv scan-flush scan-flush-bad xcheck xcheck-netlist xcheck-bad checks checks-bad \
        check-placed check-placed-bad mutant-proofs mutant-proofs-bad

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

# Equivalence of a netlist with another netlist of the same design, such as a layout's netlist
# with the synthesis that it was made from. EQUIV_DIFFERENT=1 runs a bad candidate, which must be
# found different.
EQUIV_REFERENCE ?=
EQUIV_DIFFERENT ?=

.PHONY: equiv-netlists
equiv-netlists:
	test -s $(EQUIV_NETLIST) || (echo "equiv-netlists: no netlist $(EQUIV_NETLIST)" >&2; exit 1)
	test -s $(EQUIV_REFERENCE) || (echo "equiv-netlists: no reference $(EQUIV_REFERENCE)" >&2; exit 1)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(equiv_netlist_reference_command) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	$(PYTHON) flow/drop_ports.py --netlist $(EQUIV_NETLIST) --port scan_out --out $(EQUIV_DIR)/in/bsc.v
	$(equiv_netlist_job_command)
ifeq ($(EQUIV_DIFFERENT),1)
	$(equiv_different_command)
	@echo "equiv-netlists: the bad candidate was found different, as it should be"
else
	$(equiv_command) > $(EQUIV_DIR)/run.log 2>&1 || (tail -5 $(EQUIV_DIR)/run.log; exit 1)
	tail -1 $(EQUIV_DIR)/run.log
endif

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

# Equivalence of the sign-off's surviving mutants with the RTL, in the clock and reset
# environment of tests/mutants/bsc_env.sv. Each mutated copy is made afresh from rtl/.
MUTANT_DIR     = $(BUILD)/mutants
MUTANT_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
PROOF_MUTANTS ?= 1 5 107

mutant-proofs:
	@mkdir -p $(MUTANT_DIR); status=0; \
	for mutant in $(PROOF_MUTANTS); do \
	  MACRO_LIB=$(MUTANT_LIB) PYTHON=$(PYTHON) sh tests/mutants/prove.sh $$mutant $(MUTANT_DIR)/$$mutant \
	    > $(MUTANT_DIR)/$$mutant.log 2>&1 || status=1; \
	  tail -1 $(MUTANT_DIR)/$$mutant.log; \
	done; exit $$status

# The first bad mutant changes ctrl_irq during the control reset, and the second is mutant 5
# without the assertion that its induction assumes. Neither may come out equivalent.
mutant-proofs-bad:
	mkdir -p $(MUTANT_DIR)
	if MACRO_LIB=$(MUTANT_LIB) PYTHON=$(PYTHON) sh tests/mutants/prove.sh bad $(MUTANT_DIR)/bad \
	  > $(MUTANT_DIR)/bad.log 2>&1; then \
	  echo "mutant-proofs-bad: a mutant that changes ctrl_irq came out equivalent"; exit 1; fi
	grep "NOT EQUIVALENT" $(MUTANT_DIR)/bad/verdict.txt
	if MACRO_LIB=$(MUTANT_LIB) PYTHON=$(PYTHON) sh tests/mutants/prove.sh 5-unassumed $(MUTANT_DIR)/5-unassumed \
	  > $(MUTANT_DIR)/5-unassumed.log 2>&1; then \
	  echo "mutant-proofs-bad: mutant 5 came out equivalent without its assertion"; exit 1; fi
	grep "NOT PROVED" $(MUTANT_DIR)/5-unassumed/verdict.txt

# Constraints, macros, supply pins and legality of the placed design.
CHECK_PLACED_DEF ?= $(PLACE_DIR)/bsc.def

check-placed:
	mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECK_PLACED_DEF) SDC=$(SYNTH_SDC) \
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

# A function flop clocked from a spare group's tie-low net must still fail the endpoint check.
check-placed-tie-bad:
	mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/placed_bad/plant.py --tie-clock --def $(PLACE_DIR)/bsc.def --sdc $(SYNTH_SDC) --out $(CHECK_DIR)/tie_clock \
	  | tee $(CHECK_DIR)/tie_clock.txt
	if PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECK_DIR)/tie_clock/bsc.def SDC=$(SYNTH_SDC) \
	  openroad -threads $(THREADS) -exit flow/check_placed.tcl > $(CHECK_DIR)/tie_clock.log 2>&1; then \
	  echo "check-placed-tie-bad: a flop clocked from a tie net passed"; exit 1; fi
	flop=$$(sed -n 's/^plant: \(.*\) clocked from .*/\1/p' $(CHECK_DIR)/tie_clock.txt); \
	  grep "^FAIL endpoints" $(CHECK_DIR)/tie_clock.log | grep -qF "$$flop" \
	  || { echo "check-placed-tie-bad: the failure does not name $$flop"; exit 1; }
	grep "^FAIL endpoints" $(CHECK_DIR)/tie_clock.log | cut -c1-240

# SPARE CELLS
# The spare groups of the placed and of the final database: mix, ties, open outputs, marks,
# one group in every channel fence and the distance from every function cell to each kind.
SPARE_DIR       = $(BUILD)/bsc/spares
SPARE_DB_placed = $(ORFS_RESULTS)/3_place.odb
SPARE_DB_final  = $(ORFS_RESULTS)/6_final.odb

.PHONY: spare-check-placed spare-check-final spare-check-bad check-placed-tie-bad

spare-check-placed spare-check-final: spare-check-%:
	mkdir -p $(SPARE_DIR)
	DB=$(SPARE_DB_$*) LIST=$(SPARE_DIR)/$*.list $(layout_session) flow/spare_list.tcl > $(SPARE_DIR)/$*_list.log 2>&1 \
	  || { tail -5 $(SPARE_DIR)/$*_list.log; exit 1; }
	$(PYTHON) flow/check_spares.py --list $(SPARE_DIR)/$*.list --fences $(FLOORPLAN_DIR)/macros.tcl --out $(SPARE_DIR)/$*.txt
	sed -n '1,/^$$/p' $(SPARE_DIR)/$*.txt

spare-check-bad:
	sh tests/spares_bad/run.sh $(PYTHON) $(SPARE_DB_placed) $(FLOORPLAN_DIR)/macros.tcl $(SPARE_DIR)/bad "$(layout_session)"

# DRC SAMPLES
# Sign-off's DRC runs on a sample of the die's windows. Each seed draws another sample of the
# same layout, and flow/drc_windows.py counts the windows that the runs covered together. The
# draws are targets of their own, so make -j N runs N side by side; "default" is the draw
# without a seed, as a whole sign-off run makes it.
DRC_CONFIG  ?= signoff/bsc.toml
DRC_OUT     ?= $(BUILD)/signoff_drc
DRC_DEF     ?= build/bsc/final/bsc.def
DRC_THREADS ?= $(THREADS)
DRC_SEEDS   ?= 1 2 3 4
DRC_RUNS    ?= $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),$(DRC_OUT)_$(seed))

.PHONY: drc-seeds drc-windows

drc-seeds: $(foreach seed,$(DRC_SEEDS),drc-seed-$(seed))

drc-seed-default:
	signoff run $(DRC_CONFIG) --only drc --out $(DRC_OUT)_default -j $(DRC_THREADS)

drc-seed-%:
	signoff run $(DRC_CONFIG) --only drc --seed $* --out $(DRC_OUT)_$* -j $(DRC_THREADS)

drc-windows:
	$(KLAYOUT_PYTHON) flow/drc_windows.py --def $(DRC_DEF) $(DRC_RUNS)

# CONTINUOUS INTEGRATION
# The platform and the patched copies are made first. Then two streams run side by side, each on
# build folders and sign-off outputs of its own, and neither remakes what the other reads. The
# first runs release 1.0's function groups, its flow through placement and the placed design's
# checks, then the design and bench of ECO 1's changed copy, the speed grade and the low-power
# implementation. The second runs the delivered design, release 1.6: its function groups with
# coverage and mutants, its flow through placement with the same checks and the spare checks,
# its equivalence, the cases of its mends on both RTLs, and ECO 2's cases on release 1.4's RTL.
# Release 1.0's mutants and the mutants, flow and unit proofs of the speed grade and the
# low-power implementation are left to make signoff, since their RTL and benches no longer
# change. The layout keeps THREADS in both streams, so that placement repeats as in make
# signoff; the first stream's sign-off runs take one job less. The first stream prints as it
# runs and the second's log follows.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage
CI_G983_CHECKS    ?= lock,design,bench
CI_LP_CHECKS      ?= lock,design,bench
CI_R16_CHECKS     ?= lock,design,bench,coverage,mutants
CI_BASE_JOBS      ?= $(shell expr $(THREADS) - 1)

.PHONY: ci-base ci-r16

ci:
	$(PYTHON) model/check_model.py
	$(MAKE) --no-print-directory platform eco-src g983-src lp-src eco2-src r16-src
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-r16 > $(BUILD)/ci-r16.log 2>&1 & r16=$$!; \
	  $(MAKE) --no-print-directory ci-base; base=$$?; \
	  wait $$r16; delivered=$$?; \
	  echo "ci: release 1.6's stream output follows"; cat $(BUILD)/ci-r16.log; \
	  echo "ci: first stream exit $$base, release 1.6 stream exit $$delivered"; \
	  [ $$base -eq 0 ] && [ $$delivered -eq 0 ]

ci-base:
	signoff run signoff/bsc.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff_ci -j $(CI_BASE_JOBS)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-placed
	$(PYTHON) flow/check_floorplan.py
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory scan-flush xcheck xcheck-netlist checks
	$(MAKE) --no-print-directory scan-flush-bad xcheck-bad checks-bad check-placed-bad
	signoff run signoff/bsc.toml --early $(PLACE_DIR)/bsc.def -j $(CI_BASE_JOBS)
	signoff run signoff/bsc_eco1.toml --only design,bench --out $(BUILD)/signoff_ci_eco1 -j $(CI_BASE_JOBS)
	signoff run signoff/bsc_983.toml --only $(CI_G983_CHECKS) --out $(BUILD)/signoff_ci_983 -j $(CI_BASE_JOBS)
	signoff run signoff/bsc_lp.toml --only $(CI_LP_CHECKS) --out $(BUILD)/signoff_ci_lp -j $(CI_BASE_JOBS)

# Calls release 1.6's flow without the r16- targets, whose prerequisites would remake the stamps
# of the first stream's platform and patched copies.
ci-r16:
	signoff run signoff/bsc_r16.toml --only $(CI_R16_CHECKS) --out $(BUILD)/signoff_ci_r16 -j $(THREADS)
	+$(R16_MAKE) place check-placed check-placed-tie-bad
	$(PYTHON) flow/check_floorplan.py --def $(R16_PLACE)/bsc.def --chains $(R16_PLACE)/scan_chains.txt
	sh tests/floorplan_bad/spare_flop.sh $(PYTHON) $(R16_PLACE)/bsc.def $(R16_PLACE)/scan_chains.txt $(R16_DIR)/spare_flop_bad
	+$(R16_MAKE) spare-check-placed spare-check-bad
	signoff run signoff/bsc_r16.toml --early $(R16_PLACE)/bsc.def --out $(BUILD)/signoff_ci_r16_early -j $(THREADS)
	+$(R16_MAKE) equiv
	+$(R16_MAKE) icg-views-bad
	$(MAKE) --no-print-directory r16-bench r16-bench-base eco2-bench eco2-bench-base

# SIGN-OFF
# The whole flow to GDS, the sign-off command on it, then the project's own scripts on the
# final netlist and layout; signoff-base does this for release 1.0, and signoff goes on with
# the ECO, the speed grade, the low-power layout and release 1.6.
SIGNOFF_OUT ?= $(BUILD)/signoff/bsc

# SIGNOFF_FLAGS=--release holds every run to the release bars. SIGNOFF_JOBS sets the sign-off
# command's parallel jobs apart from the layout's pinned thread count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)

.PHONY: signoff-base

signoff: signoff-base
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory g983-signoff
	$(MAKE) --no-print-directory lp-signoff
	$(MAKE) --no-print-directory r16-signoff

signoff-base: final
	signoff run signoff/bsc.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_DIR)/bsc.v
	$(MAKE) --no-print-directory xcheck xcheck-netlist XCHECK_NETLIST=$(FINAL_DIR)/bsc.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_DIR)/bsc.v
	$(MAKE) --no-print-directory checks
	$(PYTHON) flow/check_floorplan.py --def $(FINAL_DIR)/bsc.def

# IR DROP
# The flow's own static analysis of both rails, fed at the block's M7 pins as sign-off feeds
# them. On the final layout the cells take the instance powers of the sign-off run when it has
# left them (IR_TABLE), else Liberty's at the default activity. IR_ODB takes a saved step of the
# flow instead, IR_GRID lays another grid script's straps on it first, and IR_FEED_PITCH with
# IR_FEED_STRAPS feeds the straps at points only (flow/ir_drop.tcl).
IR_DIR      ?= $(BUILD)/bsc/ir
IR_CORNER   ?= TT
IR_TABLE    ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_LIMITS   ?= signoff/bsc.limits.toml
IR_MACRO_MW  = $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('$(ROOT)/$(IR_LIMITS)', 'rb'))['power']['macro_mw']['fakeram_256x64'])")
IR_LAYOUT    = $(if $(IR_ODB),ODB=$(abspath $(IR_ODB)),DEF=$(FINAL_DIR)/bsc.def SPEF=$(FINAL_DIR)/bsc.spef \
                 $(if $(wildcard $(IR_TABLE)),IR_POWER=$(abspath $(IR_TABLE))))
IR_OPTIONS   = $(foreach name,IR_MACRO_MW IR_GRID IR_FEED_PITCH IR_FEED_STRAPS,$(if $($(name)),$(name)=$($(name))))

.PHONY: ir
ir:
	mkdir -p $(IR_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FLOW_SDC) IR_DIR=$(IR_DIR) IR_CORNER=$(IR_CORNER) \
	  $(IR_LAYOUT) $(IR_OPTIONS) $(layout_session) flow/ir_drop.tcl > $(IR_DIR)/ir.log 2>&1 \
	  || (tail -20 $(IR_DIR)/ir.log; exit 1)
	cat $(IR_DIR)/ir_drop.txt

# HAND-OFF
# Views of the final layout for the top level. Each timing view comes from a session with its
# corner alone, and from a copy of the functional SDC without set_driving_cell, which the model
# would count into every arc. ASAP7 has one set of extraction rules, so the one SPEF of the
# final layout serves every corner. The IR report is taken from the sign-off run on this GDS.
# The SDC of each mode is written out with every value resolved, so that it reads without the
# sign-off command's helper, and is checked against the slacks of that run. The folder is put
# together aside and moved into place last, so that it is never left half written.
HANDOFF_DIR   = $(BUILD)/bsc/handoff
HANDOFF_WORK  = $(BUILD)/bsc/handoff_work
SIGNOFF_IR    = $(SIGNOFF_OUT)/ir
HANDOFF_SDC   = $(SYNTH_SDC) constraints/bsc_shift.sdc constraints/bsc_ports.tcl
HANDOFF_MODES = func shift
VIEW_CORNERS  = SS TT FF
SIGNOFF_SDC   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/effective.sdc))

# Sequential views without the clock gates' GCLK arc condition, read by the hand-off SDC's
# writer and its check (flow/icg_views.py says why). Built in the build folder from the kit's.
ICG_VIEW_DIR  = $(BUILD)/icg_views

$(ICG_VIEW_DIR)/.done: flow/icg_views.py $(PLATFORM_DIR)/.done
	rm -rf $(ICG_VIEW_DIR)
	$(PYTHON) flow/icg_views.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --out $(ICG_VIEW_DIR)
	touch $@

.PHONY: icg-views-bad
icg-views-bad: $(PLATFORM_DIR)/.done
	sh tests/icg_views_bad/run.sh $(PYTHON) $(PLATFORM_DIR)/lib/NLDM $(BUILD)/icg_views_bad

handoff: $(HANDOFF_DIR)/SHA256SUMS

$(STAMP_DIR)/handoff: $(FINAL_DIR)/bsc.gds $(HANDOFF_SDC) flow/pin_order.txt flow/make_platform.py \
                      flow/write_timing_view.tcl flow/write_abstract.tcl flow/check_abstract.tcl \
                      flow/check_timing_views.tcl flow/ir_readme.py flow/write_handoff_sdc.tcl flow/check_handoff_sdc.tcl \
                      flow/icg_views.py tools/view_options.tcl \
                      signoff/bsc.toml signoff/bsc.limits.toml $(PLATFORM_DIR)/.done FORCE
	+$(call write_stamp,$(layout_version),$(addprefix $(FINAL_DIR)/bsc.,def v spef) $(SIGNOFF_OUT)/report.json \
	  $(SIGNOFF_SDC) $(shell find $(SIGNOFF_IR) -type f 2>/dev/null | LC_ALL=C sort),$(HANDOFF_DIR)/SHA256SUMS)

$(HANDOFF_DIR)/SHA256SUMS: $(STAMP_DIR)/handoff
	$(MAKE) --no-print-directory handoff-views

# The views of any final layout with its sign-off run; the ECO's are made the same way.
HANDOFF_LAYOUT ?= $(FINAL_DIR)
HANDOFF_CONFIG ?= signoff/bsc.toml

.PHONY: handoff-views eco-handoff eco-views

handoff-views: $(ICG_VIEW_DIR)/.done
	@test -d $(SIGNOFF_IR) || { echo "handoff: no IR report in $(SIGNOFF_IR), so run the sign-off on this layout first" >&2; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/out
	cp $(HANDOFF_LAYOUT)/bsc.gds $(HANDOFF_LAYOUT)/bsc.def $(HANDOFF_LAYOUT)/bsc.v $(HANDOFF_LAYOUT)/bsc.spef $(HANDOFF_WORK)/out/
	cp flow/pin_order.txt flow/make_platform.py flow/icg_views.py $(HANDOFF_WORK)/out/
	for mode in $(HANDOFF_MODES); do \
	  sdc=constraints/bsc_$$mode.sdc; [ $$mode = func ] && sdc=$(SYNTH_SDC); \
	  PLATFORM_DIR=$(PLATFORM_DIR) ICG_VIEW_DIR=$(ICG_VIEW_DIR) DEF=$(HANDOFF_LAYOUT)/bsc.def \
	    SPEF=$(HANDOFF_LAYOUT)/bsc.spef SDC=$$sdc OUT=$(HANDOFF_WORK)/out/bsc_$$mode.sdc \
	    openroad -no_splash -threads $(THREADS) -exit flow/write_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SDC_DIR=$(HANDOFF_WORK)/out HANDOFF_SDC_LOGS=$(HANDOFF_WORK)/sdc_check
	cp -r $(SIGNOFF_IR) $(HANDOFF_WORK)/out/ir
	$(PYTHON) flow/ir_readme.py --report $(SIGNOFF_OUT)/report.json --config $(HANDOFF_CONFIG) \
	  --handoff $(HANDOFF_WORK)/out --out $(HANDOFF_WORK)/out/ir/README.txt
	$(NO_DRIVER_SDC) > $(HANDOFF_WORK)/bsc_func.sdc
	cp constraints/bsc_ports.tcl $(HANDOFF_WORK)/
	for corner in $(VIEW_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DEF=$(HANDOFF_LAYOUT)/bsc.def SPEF=$(HANDOFF_LAYOUT)/bsc.spef \
	    SDC=$(HANDOFF_WORK)/bsc_func.sdc LIB=$(HANDOFF_WORK)/out/bsc_$$corner.lib \
	    $(view_session) flow/write_timing_view.tcl > $(HANDOFF_WORK)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_$$corner.log; exit 1; }; \
	done
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HANDOFF_LAYOUT)/bsc.def LEF=$(HANDOFF_WORK)/out/bsc.lef \
	  $(layout_session) flow/write_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) LEF=$(HANDOFF_WORK)/out/bsc.lef PIN_ORDER=flow/pin_order.txt \
	  openroad -exit flow/check_abstract.tcl > $(HANDOFF_WORK)/check_abstract.log 2>&1 \
	  || (grep -E "^(FAIL|abstract)" $(HANDOFF_WORK)/check_abstract.log; tail -3 $(HANDOFF_WORK)/check_abstract.log; exit 1)
	LIBS="$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/out/bsc_$(corner).lib)" PIN_ORDER=flow/pin_order.txt \
	  sta -no_splash -exit flow/check_timing_views.tcl > $(HANDOFF_WORK)/check_timing_views.log 2>&1 \
	  || (grep -E "^(FAIL|timing view)" $(HANDOFF_WORK)/check_timing_views.log; tail -3 $(HANDOFF_WORK)/check_timing_views.log; exit 1)
	grep -h -E "^(PASS|abstract|timing view)" $(HANDOFF_WORK)/check_abstract.log $(HANDOFF_WORK)/check_timing_views.log
	cd $(HANDOFF_WORK)/out && find . -type f | LC_ALL=C sort | xargs sha256sum > ../SHA256SUMS
	mv $(HANDOFF_WORK)/SHA256SUMS $(HANDOFF_WORK)/out/
	mv $(HANDOFF_WORK)/out $(HANDOFF_DIR)

.PHONY: check-handoff-sdc check-handoff-sdc-bad

# Each delivered SDC is read with the hand-off's netlist and SPEF, one mode and corner a session
# as in sign-off, and its worst slacks are compared with those of the sign-off run.
HANDOFF_SDC_DIR  ?= $(HANDOFF_DIR)
HANDOFF_SDC_LOGS ?= $(BUILD)/bsc/handoff_sdc

check-handoff-sdc: $(ICG_VIEW_DIR)/.done
	rm -rf $(HANDOFF_SDC_LOGS)
	mkdir -p $(HANDOFF_SDC_LOGS)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(HANDOFF_SDC_LOGS)/check_$${mode}_$$corner.log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) ICG_VIEW_DIR=$(ICG_VIEW_DIR) MODE=$$mode CORNER=$$corner \
	      SIGNOFF_RUN=$(SIGNOFF_OUT) WORK=$(HANDOFF_SDC_LOGS) \
	      NETLIST=$(HANDOFF_SDC_DIR)/bsc.v SPEF=$(HANDOFF_SDC_DIR)/bsc.spef SDC=$(HANDOFF_SDC_DIR)/bsc_$$mode.sdc \
	      sta -no_splash -threads $(THREADS) -exit flow/check_handoff_sdc.tcl > $$log 2>&1 || { status=1; tail -3 $$log; }; \
	    grep -E "^(PASS|FAIL|handoff sdc check)" $$log; \
	  done; \
	done; \
	exit $$status

# A renamed port group, budgets without their reference pins and a missing sign-off figure must
# each fail the check.
check-handoff-sdc-bad: $(ICG_VIEW_DIR)/.done
	ICG_VIEW_DIR=$(ICG_VIEW_DIR) sh tests/handoff_sdc_bad/run.sh $(PLATFORM_DIR) $(HANDOFF_DIR) $(SIGNOFF_OUT) $(BUILD)/bsc/handoff_sdc_bad $(THREADS)

# TIMING VIEWS AGAINST FLAT TIMING
# Each corner's view is compared with flat timing of the final layout. One session reads the
# functional SDC as it stands, for the slews that its driving cell gives at the pins. The other
# reads the copy without set_driving_cell that the views were written from, and times every port
# at 0 ps and at those slews. The corners run side by side, on one thread each.
.PHONY: check-views check-views-bad integration-figures

VIEWS_CHECK_DIR  = $(BUILD)/bsc/views_check
INTEGRATION_DIR  ?= $(BUILD)/bsc/integration
INTEGRATION_LAYOUT ?= $(FINAL_DIR)
VIEW_DIR        ?= $(HANDOFF_DIR)
VIEWS_LAYOUT    ?= $(FINAL_DIR)
LAYOUT_NAME     ?= the final layout in $(VIEWS_LAYOUT)
SDC_PERIOD      ?=
NO_DRIVER_SDC    = { $(if $(SDC_PERIOD),echo 'set core_period $(SDC_PERIOD)';) \
                     grep -v -E '^[[:space:]]*set_driving_cell' constraints/bsc_func.sdc; }

check-views:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(NO_DRIVER_SDC) > $(VIEWS_CHECK_DIR)/bsc_func.sdc
	cp constraints/bsc_ports.tcl $(VIEWS_CHECK_DIR)/
	$(MAKE) --no-print-directory -j 3 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).tsv)
	$(PYTHON) flow/compare_views.py --layout "$(LAYOUT_NAME)" --out $(VIEWS_CHECK_DIR)/report.txt \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(VIEW_DIR)/bsc_$(corner).lib:$(VIEWS_CHECK_DIR)/flat_$(corner).tsv)

$(VIEWS_CHECK_DIR)/flat_%.tsv:
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* DEF=$(VIEWS_LAYOUT)/bsc.def SPEF=$(VIEWS_LAYOUT)/bsc.spef \
	  SDC=$(SYNTH_SDC) OUT=$(VIEWS_CHECK_DIR)/slews_$*.tsv \
	  openroad -threads 1 -exit flow/pin_slews.tcl > $(VIEWS_CHECK_DIR)/slews_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_CHECK_DIR)/slews_$*.log; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* DEF=$(VIEWS_LAYOUT)/bsc.def SPEF=$(VIEWS_LAYOUT)/bsc.spef \
	  SDC=$(VIEWS_CHECK_DIR)/bsc_func.sdc SLEWS=$(VIEWS_CHECK_DIR)/slews_$*.tsv OUT=$@ \
	  openroad -threads 1 -exit flow/compare_views.tcl > $(VIEWS_CHECK_DIR)/flat_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_CHECK_DIR)/flat_$*.log; exit 1)

# Three bad inputs on the SS view must each fail the comparison: the beam ports without arcs,
# the s_data setup tables 5 ps low, and no view at all. The flat figures are those of the last
# check-views, and the unchanged view must pass on them first.
check-views-bad:
	sh tests/views_bad/run.sh $(VIEW_DIR)/bsc_SS.lib $(VIEWS_CHECK_DIR)/flat_SS.tsv SS "$(LAYOUT_NAME)"

# INTEGRATION FIGURES
# Clock insertion, port register spread, input loads and output drive of the final layout at
# each corner, as a table for the integration notes.
integration-figures:
	rm -rf $(INTEGRATION_DIR)
	mkdir -p $(INTEGRATION_DIR)
	$(NO_DRIVER_SDC) > $(INTEGRATION_DIR)/bsc_func.sdc
	cp constraints/bsc_ports.tcl $(INTEGRATION_DIR)/
	$(MAKE) --no-print-directory -j 3 $(foreach corner,$(VIEW_CORNERS),$(INTEGRATION_DIR)/figures_$(corner).tsv)
	$(PYTHON) flow/integration_table.py --layout "$(LAYOUT_NAME)" --out $(INTEGRATION_DIR)/integration_figures.rst \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(INTEGRATION_DIR)/figures_$(corner).tsv)

$(INTEGRATION_DIR)/figures_%.tsv:
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* DEF=$(INTEGRATION_LAYOUT)/bsc.def SPEF=$(INTEGRATION_LAYOUT)/bsc.spef \
	  SDC=$(INTEGRATION_DIR)/bsc_func.sdc OUT=$@ \
	  openroad -threads 1 -exit flow/integration_figures.tcl > $(INTEGRATION_DIR)/figures_$*.log 2>&1 \
	  || (tail -20 $(INTEGRATION_DIR)/figures_$*.log; exit 1)

# WORST PATHS
# Worst paths by unit and port group of a final layout with a sign-off run's parasitics, in the
# functional mode at SS and FF, one corner a session.
WORST_LAYOUT  ?= $(FINAL_DIR)
WORST_SIGNOFF ?= $(SIGNOFF_OUT)
WORST_DIR     ?= $(BUILD)/bsc/worst_paths
WORST_CORNERS  = SS FF

.PHONY: worst-paths

worst-paths:
	rm -rf $(WORST_DIR)
	mkdir -p $(WORST_DIR)
	for corner in $(WORST_CORNERS); do \
	  test -f $(WORST_SIGNOFF)/parasitics/$$corner.spef || { echo "worst-paths: no $$corner parasitics in $(WORST_SIGNOFF)"; exit 1; }; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DEF=$(WORST_LAYOUT)/bsc.def SPEF=$(WORST_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=$(SYNTH_SDC) COUNT=5 openroad -threads 1 -exit flow/report_worst_paths.tcl > $(WORST_DIR)/worst_$$corner.txt 2>&1 \
	    || { tail -20 $(WORST_DIR)/worst_$$corner.txt; exit 1; }; \
	  grep -q "^PORT GROUPS AT $$corner" $(WORST_DIR)/worst_$$corner.txt || { echo "worst-paths: no port groups at $$corner"; exit 1; }; \
	done

# DRY RUN
ifneq ($(DRY_RUN),)
$(SYNTH_DIR)/bsc.v: $(PLATFORM_DIR)/.done
$(FLOORPLAN_DIR)/floorplan.mk: $(SYNTH_DIR)/bsc.v
$(ORFS_RESULTS)/2_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.mk $(SYNTH_DIR)/bsc.v
$(PLACE_DIR)/bsc.def: $(ORFS_RESULTS)/2_floorplan.odb
$(CTS_DIR)/bsc.def: $(PLACE_DIR)/bsc.def
$(ROUTE_DIR)/bsc.def: $(CTS_DIR)/bsc.def
$(FINAL_DIR)/bsc.gds: $(ROUTE_DIR)/bsc.def
$(HANDOFF_DIR)/SHA256SUMS: $(FINAL_DIR)/bsc.gds
endif

include $(ROOT)/tools/checks.mk

clean:
	rm -rf $(BUILD)/bsc

# ECO 1
# Release 1.1 takes a late function change as an ECO on the routed database of release 1.0.
# The RTL, bench and model of 1.0 stay as they are; eco/eco1.patch is applied to a copy of them
# under the build folder, which the ECO's design description (eco/eco1.design.json) names.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src

.PHONY: eco-src

eco-src: $(ECO_SRC)/.done

$(STAMP_DIR)/eco-src: eco/eco1.patch $(RTL_FILES) tb/bsc_tb.sv $(wildcard model/*.py) $(wildcard tests/cases/*) FORCE
	+$(call write_stamp,eco1,,$(ECO_SRC)/.done)

$(ECO_SRC)/.done: $(STAMP_DIR)/eco-src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -s -d $(ECO_SRC) < eco/eco1.patch
	cd $(ECO_SRC) && find . -type f ! -name .done | LC_ALL=C sort | xargs sha256sum > .done

# ECO SYNTHESIS
# The changed copy goes through the project's synthesis script as it stands.
ECO_SYNTH     := $(ECO_DIR)/synth
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))

.PHONY: eco-synth eco-diff eco-route eco-final eco eco-signoff

eco-synth: $(ECO_SYNTH)/bsc.v

# Only the changed RTL counts, so a bench change leaves the ECO layout as it is.
$(ECO_RTL_FILES): $(ECO_SRC)/.done ;

$(STAMP_DIR)/eco-synth: $(ECO_RTL_FILES) $(PLATFORM_DIR)/.done $(SYNTH_SDC) constraints/bsc_ports.tcl tools/synth.tcl FORCE
	+$(call write_stamp,$(synth_version),,$(ECO_SYNTH)/bsc.v)

$(ECO_SYNTH)/bsc.v: $(STAMP_DIR)/eco-synth
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(eco_synth_command) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)

# ECO DIFFERENCE
# The registers whose next state changed, between the routed database's netlist and the changed
# synthesis, and the netlist patch that brings in their new cones and the new registers.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_LIBS       = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))                  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

eco-diff: $(ECO_PATCH_DIR)/patch.tcl

$(STAMP_DIR)/eco-diff: $(ECO_SYNTH)/bsc.v $(ROUTE_DIR)/bsc.v flow/eco_diff.py $(PLATFORM_DIR)/.done FORCE
	+$(call write_stamp,eco1,,$(ECO_PATCH_DIR)/patch.tcl)

$(ECO_PATCH_DIR)/patch.tcl: $(STAMP_DIR)/eco-diff
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) flow/eco_diff.py --old $(ROUTE_DIR)/bsc.v --new $(ECO_SYNTH)/bsc.v $(addprefix --lib ,$(ECO_LIBS)) \
	  --work $(ECO_PATCH_DIR) --tcl $@.new --report $(ECO_PATCH_DIR)/report.txt
	mv $@.new $@

# ECO ROUTE
# The patch on the routed database of release 1.0, with every cell of it held in place.
ECO_ROUTE := $(ECO_DIR)/route
ECO_FILL   = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

eco-route: $(ECO_ROUTE)/bsc.def

$(STAMP_DIR)/eco-route: $(ECO_PATCH_DIR)/patch.tcl $(ROUTE_DIR)/bsc.def $(PLACE_DIR)/scan_chains.txt flow/eco.tcl \
                        flow/global_route_layers.tcl flow/export_def.tcl $(LAYOUT_INPUTS) FORCE
	+$(call write_stamp,$(LAYOUT_SETTINGS),,$(ECO_ROUTE)/bsc.def)

$(ECO_ROUTE)/bsc.def: $(STAMP_DIR)/eco-route
	rm -rf $(ECO_ROUTE)
	mkdir -p $(ECO_ROUTE)
	PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(ORFS_RESULTS)/5_route.odb SDC=$(FLOW_SDC) \
	  PATCH_TCL=$(ECO_PATCH_DIR)/patch.tcl REMOVED=$(ECO_ROUTE)/removed.txt ADDED=$(ECO_ROUTE)/added.txt \
	  CHAINS_IN=$(PLACE_DIR)/scan_chains.txt CHAINS_OUT=$(ECO_ROUTE)/scan_chains.txt \
	  FILL_CELLS="$(ECO_FILL)" ECO_ODB=$(ECO_ROUTE)/eco.odb \
	  $(layout_session) flow/eco.tcl > $(ECO_ROUTE)/eco.log 2>&1 || (tail -20 $(ECO_ROUTE)/eco.log; exit 1)
	grep "^eco:" $(ECO_ROUTE)/eco.log | grep -v " on chain "
	ODB=$(ECO_ROUTE)/eco.odb DEF=$@ NETLIST=$(ECO_ROUTE)/bsc.v $(layout_session) flow/export_def.tcl

# ECO FINAL
# The flow's final stage on the ECO's database, then its timing report and its picture.
ECO_FINAL := $(ECO_DIR)/final

eco-final: $(ECO_FINAL)/bsc.gds

$(STAMP_DIR)/eco-final: $(ECO_ROUTE)/bsc.def flow/eco_image.tcl flow/read_placed.tcl \
                        flow/read_layout.tcl flow/report_layout.tcl $(LAYOUT_INPUTS) FORCE
	+$(call write_stamp,$(LAYOUT_SETTINGS),$(ECO_ROUTE)/scan_chains.txt $(ECO_ROUTE)/added.txt,$(ECO_FINAL)/bsc.gds)

$(ECO_FINAL)/bsc.gds: $(STAMP_DIR)/eco-final
	rm -rf $(ECO_DIR)/orfs $(ECO_FINAL)
	mkdir -p $(ECO_ORFS_RESULTS) $(ECO_FINAL)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(ORFS_RESULTS)/5_route.sdc $(ECO_ORFS_RESULTS)/
	cp $(ECO_ROUTE)/eco.odb $(ECO_ORFS_RESULTS)/5_route.odb
	$(eco_orfs_command) finish
	cp $(ECO_ORFS_RESULTS)/6_final.def $(ECO_FINAL)/bsc.def
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_FINAL)/bsc.v
	cp $(ECO_ROUTE)/scan_chains.txt $(ECO_FINAL)/scan_chains.txt
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_FINAL)/bsc.def SDC=$(FLOW_SDC) PARASITICS=extracted SPEF=$(ECO_FINAL)/bsc.spef \
	  openroad -threads $(THREADS) -exit flow/report_layout.tcl > $(ECO_FINAL)/timing.rpt 2>&1 \
	  || (tail -20 $(ECO_FINAL)/timing.rpt; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_FINAL)/bsc.def IMAGE=$(ECO_FINAL)/bsc.png CELLS=$(ECO_ROUTE)/added.txt \
	  QT_QPA_PLATFORM=offscreen openroad -gui flow/eco_image.tcl > $(ECO_FINAL)/image.log 2>&1
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

eco: $(ECO_FINAL)/bsc.gds

# The ECO layout's pictures for the README and the run record, its cells highlighted.
.PHONY: eco-picture

eco-picture: $(ECO_FINAL)/bsc.gds
	convert $(ECO_FINAL)/bsc.png -resize 640x -strip $(ROOT)/doc/bsc_eco1_layout.png
	convert $(ECO_FINAL)/bsc_eco_cells.png -resize 800x -strip $(ROOT)/doc/bsc_eco1_cells.png

# ECO SIGN-OFF
# The frozen table must list exactly what this ECO removed and added. Then the sign-off command
# on the ECO's configuration, and the project's own scripts on its layout and the changed RTL.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/bsc_eco1
ECO_FROZEN       = $(PYTHON) flow/eco_frozen.py --removed $(ECO_ROUTE)/removed.txt --added $(ECO_ROUTE)/added.txt \
                     --start build/bsc/route/bsc.def --config signoff/bsc_eco1.toml

.PHONY: eco-frozen eco-frozen-bad eco-checks

# With one removed cell left out of its list, the frozen table no longer matches and the check
# must fail.
eco-frozen-bad: $(ECO_FINAL)/bsc.gds
	mkdir -p $(ECO_DIR)/frozen_bad
	sed 1d $(ECO_ROUTE)/removed.txt > $(ECO_DIR)/frozen_bad/removed.txt
	if $(PYTHON) flow/eco_frozen.py --check --removed $(ECO_DIR)/frozen_bad/removed.txt --added $(ECO_ROUTE)/added.txt \
	  --start build/bsc/route/bsc.def --config signoff/bsc_eco1.toml; then \
	  echo "eco-frozen-bad: the check passed with a removed cell missing"; exit 1; fi

eco-frozen: $(ECO_FINAL)/bsc.gds
	$(ECO_FROZEN)

eco-checks: $(ECO_FINAL)/bsc.gds
	$(ECO_FROZEN) --check
	$(MAKE) --no-print-directory eco-frozen-bad
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_FINAL)/bsc.v SCAN_CHAINS=$(ECO_FINAL)/scan_chains.txt \
	  SCAN_DIR=$(ECO_DIR)/scan
	$(MAKE) --no-print-directory xcheck xcheck-netlist XCHECK_NETLIST=$(ECO_FINAL)/bsc.v XCHECK_DIR=$(ECO_DIR)/xcheck \
	  RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL)/bsc.v EQUIV_DIR=$(REAL_BUILD)/eco1/equiv \
	  EQUIV_HINTS=$(REAL_BUILD)/eco1/synth/stages RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory checks LAYOUT_DIR=$(ECO_FINAL) LAYOUT_GDS="--gds $(ECO_FINAL)/bsc.gds"
	$(PYTHON) flow/check_floorplan.py --def $(ECO_FINAL)/bsc.def --chains $(ECO_FINAL)/scan_chains.txt

# The ECO layout's hand-off views, from its sign-off run.
eco-handoff: $(ECO_FINAL)/bsc.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_LAYOUT=$(ECO_FINAL) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work HANDOFF_CONFIG=signoff/bsc_eco1.toml

eco-views:
	$(MAKE) --no-print-directory check-views VIEWS_LAYOUT=$(ECO_FINAL) VIEW_DIR=$(ECO_DIR)/handoff \
	  VIEWS_CHECK_DIR=$(ECO_DIR)/views_check

# The ECO layout's worst paths and integration figures, by the scripts that measured 1.0's.
.PHONY: eco-worst-paths eco-integration-figures

eco-worst-paths:
	$(MAKE) --no-print-directory worst-paths WORST_LAYOUT=$(ECO_FINAL) WORST_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	  WORST_DIR=$(ECO_DIR)/worst_paths

eco-integration-figures:
	$(MAKE) --no-print-directory integration-figures INTEGRATION_LAYOUT=$(ECO_FINAL) \
	  INTEGRATION_DIR=$(ECO_DIR)/integration LAYOUT_NAME="the ECO layout in $(ECO_FINAL)"

# Sign-off's DRC draws on the ECO layout, side by side (make -j 4 eco-drc-seeds), and which of
# the windows that hold an ECO cell or a rerouted net they covered.
ECO_DRC_OUT   = $(ECO_DIR)/signoff_drc
ECO_DRC_SEEDS ?= default 1 2 3 4 5 6 7 8 9 10 11 12
ECO_DRC_RUNS  = $(foreach seed,$(ECO_DRC_SEEDS),$(ECO_DRC_OUT)_$(seed))

.PHONY: eco-drc-seeds eco-drc-windows

eco-drc-seeds:
	$(MAKE) --no-print-directory drc-seeds DRC_CONFIG=signoff/bsc_eco1.toml DRC_OUT=$(ECO_DRC_OUT) \
	  DRC_SEEDS="$(ECO_DRC_SEEDS)"

ECO_DRC_WINDOWS = $(KLAYOUT_PYTHON) flow/eco_drc_windows.py --start build/bsc/route/bsc.def --eco build/eco1/final/bsc.def \
                    --eco-route build/eco1/route/bsc.def --added $(ECO_ROUTE)/added.txt --removed $(ECO_ROUTE)/removed.txt

.PHONY: eco-drc-windows-bad

eco-drc-windows:
	$(MAKE) --no-print-directory drc-windows DRC_DEF=build/eco1/final/bsc.def DRC_RUNS="$(ECO_DRC_RUNS)"
	$(ECO_DRC_WINDOWS) --out $(ECO_DIR)/drc_windows.txt $(ECO_DRC_RUNS)

# A draw of release 1.0, a draw without its report, one without a window and one with a judged
# marker must each fail the window count.
eco-drc-windows-bad:
	sh tests/eco_drc_windows_bad/run.sh $(KLAYOUT_PYTHON) $(ECO_DRC_OUT)_default $(BUILD)/signoff_drc_1

eco-signoff: $(ECO_FINAL)/bsc.gds
	$(ECO_FROZEN) --check
	signoff run signoff/bsc_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) --no-print-directory eco-checks

# SPEED GRADE 983.04 MHZ
# Release 1.1's function on a layout of its own at a core period of 1,017.25 ps. The source is the
# ECO's changed copy with g983/g983.patch on top, and release 1.0's whole flow runs on it in a
# build folder of its own, with the grade's constraints. G983_PATCH= leaves the patch out (the
# trial of release 1.1's RTL at the new period).
G983_DIR       ?= $(BUILD)/g983
G983_SRC        = $(G983_DIR)/src
G983_PATCH     ?= g983/g983.patch
G983_NAME       = $(notdir $(G983_DIR))
G983_RTL_FILES  = $(addprefix $(G983_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
G983_FINAL      = $(G983_DIR)/bsc/final
G983_PLACE      = $(G983_DIR)/bsc/place

.PHONY: g983-src

g983-src: $(G983_SRC)/.done

$(STAMP_DIR)/$(G983_NAME)-src: $(ECO_SRC)/.done $(G983_PATCH) FORCE
	+$(call write_stamp,g983 $(G983_PATCH),,$(G983_SRC)/.done)

$(G983_SRC)/.done: $(STAMP_DIR)/$(G983_NAME)-src
	rm -rf $(G983_SRC)
	mkdir -p $(G983_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(G983_SRC)/
	$(if $(G983_PATCH),patch -p1 -s -d $(G983_SRC) < $(G983_PATCH))
	cd $(G983_SRC) && find . -type f ! -name .done | LC_ALL=C sort | xargs sha256sum > .done

# Any target of the flow above on the grade: make g983-place, g983-final, g983-scan-flush and so on.
G983_MAKE = $(MAKE) --no-print-directory BUILD=$(G983_DIR) RTL_FILES="$(G983_RTL_FILES)" \
  SYNTH_SDC=$(ROOT)/constraints/bsc983_func.sdc FLOW_SDC=$(ROOT)/constraints/bsc983_flow.sdc SDC_PERIOD=1017.25 \
  IR_LIMITS=signoff/bsc_983.limits.toml

g983-%: g983-src platform
	+$(G983_MAKE) $*

# GRADE FUNCTION
# The units whose ports keep release 1.1's behaviour (the report link and the estimate memory) are
# proved sequentially equivalent to release 1.1's, and a registered take of rpt_ready must fail
# that proof. The estimate memory's schedule check must stop the workload run of a patch whose
# transform writes back an even number of cycles after its read.
.PHONY: g983-units g983-units-bad g983-even-distance

g983-units: g983-src platform
	PLATFORM_DIR=$(PLATFORM_DIR) sh tools/unit_equiv_all.sh $(ECO_SRC)/rtl $(G983_SRC)/rtl $(REAL_BUILD)/$(G983_NAME)/units

g983-units-bad: g983-src platform
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/unit_equiv_bad/run.sh $(ECO_SRC)/rtl $(G983_SRC)/rtl $(REAL_BUILD)/$(G983_NAME)/units_bad

g983-even-distance: eco-src
	sh g983/check_even_distance.sh

# GRADE SIGN-OFF
# The sign-off command on the grade's configuration, then the project's own scripts on its final
# netlist and layout: scan flush, four-state check, equivalence with the grade's RTL, grid, layers,
# SLVT share and the floorplan and scan check.
G983_SIGNOFF_OUT ?= $(BUILD)/signoff/bsc_983

.PHONY: g983-signoff g983-checks g983-handoff g983-views g983-worst-paths g983-integration-figures \
        g983-lef-pins g983-lef-pins-bad

g983-signoff: g983-final
	signoff run signoff/bsc_983.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(G983_SIGNOFF_OUT)
	$(MAKE) --no-print-directory g983-checks

g983-checks: g983-final
	$(MAKE) --no-print-directory g983-units g983-units-bad g983-even-distance
	+$(G983_MAKE) check-placed
	+$(G983_MAKE) scan-flush SCAN_NETLIST=$(G983_FINAL)/bsc.v
	+$(G983_MAKE) xcheck xcheck-netlist XCHECK_NETLIST=$(G983_FINAL)/bsc.v
	+$(G983_MAKE) equiv EQUIV_NETLIST=$(G983_FINAL)/bsc.v
	+$(G983_MAKE) checks
	$(PYTHON) flow/check_floorplan.py --def $(G983_FINAL)/bsc.def --chains $(G983_PLACE)/scan_chains.txt
	$(MAKE) --no-print-directory g983-lef-pins g983-lef-pins-bad

# The grade's hand-off views from its sign-off run.
g983-handoff: g983-final
	+$(G983_MAKE) handoff-views SIGNOFF_OUT=$(G983_SIGNOFF_OUT) HANDOFF_CONFIG=signoff/bsc_983.toml

g983-views:
	+$(G983_MAKE) check-views check-views-bad SIGNOFF_OUT=$(G983_SIGNOFF_OUT)

g983-worst-paths:
	+$(G983_MAKE) worst-paths WORST_SIGNOFF=$(G983_SIGNOFF_OUT)

g983-integration-figures:
	+$(G983_MAKE) integration-figures LAYOUT_NAME="the speed grade's layout in $(patsubst $(ROOT)/%,%,$(G983_FINAL))"

# The grade's layout picture for the README and its run record.
.PHONY: g983-picture

g983-picture: g983-final
	convert $(G983_FINAL)/bsc.png -resize 640x -strip $(ROOT)/doc/bsc_983_layout.png

# The abstracts of the grade's and release 1.1's final layouts, written by the hand-off's script,
# must have equal pins. One pin moved by a track and one renamed must each fail the comparison.
LEF_PINS_DIR = $(G983_DIR)/lef_pins

g983-lef-pins: g983-final eco
	mkdir -p $(LEF_PINS_DIR)
	for layout in $(ECO_FINAL):release_1.1 $(G983_FINAL):grade; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DEF=$${layout%%:*}/bsc.def LEF=$(LEF_PINS_DIR)/$${layout##*:}.lef \
	    $(layout_session) flow/write_abstract.tcl > $(LEF_PINS_DIR)/$${layout##*:}.log 2>&1 \
	    || { tail -20 $(LEF_PINS_DIR)/$${layout##*:}.log; exit 1; }; \
	done
	$(PYTHON) flow/compare_lef_pins.py --reference $(LEF_PINS_DIR)/release_1.1.lef --candidate $(LEF_PINS_DIR)/grade.lef

g983-lef-pins-bad:
	sh tests/lef_pins_bad/run.sh $(PYTHON) $(LEF_PINS_DIR)/release_1.1.lef $(LEF_PINS_DIR)/bad

# LOW-POWER IMPLEMENTATION
# Release 1.1's function with clock gates, on a layout of its own at the default period (release
# 1.3). The source is the ECO's changed copy with lp/lp.patch on top, and release 1.0's whole flow
# runs on it in a build folder of its own. The project's own simulator runs of the RTL take the
# clock gate's model from lp/icg_model.v; sign-off and the netlist runs use the kit's.
LP_DIR       ?= $(BUILD)/lp
LP_SRC        = $(LP_DIR)/src
LP_PATCH     ?= lp/lp.patch
LP_NAME       = $(notdir $(LP_DIR))
LP_RTL_FILES  = $(addprefix $(ROOT)/,$(subst build/lp/,$(patsubst $(ROOT)/%,%,$(LP_DIR))/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/lp/lp.design.json'))['files']))")))
LP_FINAL      = $(LP_DIR)/bsc/final
LP_PLACE      = $(LP_DIR)/bsc/place

.PHONY: lp-src

lp-src: $(LP_SRC)/.done

$(STAMP_DIR)/$(LP_NAME)-src: $(ECO_SRC)/.done $(LP_PATCH) FORCE
	+$(call write_stamp,lp $(LP_PATCH),,$(LP_SRC)/.done)

$(LP_SRC)/.done: $(STAMP_DIR)/$(LP_NAME)-src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) < $(LP_PATCH)
	cd $(LP_SRC) && find . -type f ! -name .done | LC_ALL=C sort | xargs sha256sum > .done

# Any target of the flow above on this implementation: make lp-place, lp-final, lp-scan-flush and so on.
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL_FILES="$(LP_RTL_FILES)" \
  IR_LIMITS=signoff/bsc_lp.limits.toml SIM_CELL_MODELS=$(ROOT)/lp/icg_model.v EQUIV_REF_GROUPS=SEQ SPARE_CELLS=1

lp-%: lp-src platform
	+$(LP_MAKE) $*

# Sign-off's DRC draws on the low-power layout, side by side (make -j 4 lp-drc-seeds), and the
# windows that they and the sign-off run's default draw covered together.
LP_DRC_OUT   = $(LP_DIR)/signoff_drc
LP_DRC_SEEDS ?= 1 2 3 4
LP_DRC_RUNS  = $(LP_SIGNOFF_OUT) $(foreach seed,$(LP_DRC_SEEDS),$(LP_DRC_OUT)_$(seed))

.PHONY: lp-drc-seeds lp-drc-windows

lp-drc-seeds:
	$(MAKE) --no-print-directory drc-seeds DRC_CONFIG=signoff/bsc_lp.toml DRC_OUT=$(LP_DRC_OUT) \
	  DRC_SEEDS="$(LP_DRC_SEEDS)"

lp-drc-windows:
	$(MAKE) --no-print-directory drc-windows DRC_DEF=$(patsubst $(ROOT)/%,%,$(LP_FINAL))/bsc.def DRC_RUNS="$(LP_DRC_RUNS)"

# LOW-POWER SIGN-OFF
# The sign-off command on this implementation's configuration, then the project's own scripts on
# its final netlist and layout: scan flush with the register gates opened by scan_en, four-state
# check, equivalence with its RTL, grid, layers, SLVT share, the floorplan and scan check, the
# placed-design check, the spare check on the placed and final databases, the abstract's pins
# against release 1.1's, the power split and the gate list.
LP_SIGNOFF_OUT ?= $(BUILD)/signoff/bsc_lp
LP_LOGIC_MW    ?= 15.0

.PHONY: lp-signoff lp-checks lp-handoff lp-views lp-worst-paths lp-integration-figures lp-picture \
        lp-lef-pins lp-lef-pins-bad lp-power-split lp-power-split-bad lp-gate-list lp-gate-list-bad \
        power-split-1.1 lp-clock-insertion lp-clock-insertion-bad lp-macro-clock-bad

lp-signoff: lp-final
	signoff run signoff/bsc_lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_OUT)
	$(MAKE) --no-print-directory lp-checks

lp-checks: lp-final
	$(MAKE) --no-print-directory lp-units lp-units-bad
	+$(LP_MAKE) scan-flush SCAN_NETLIST=$(LP_FINAL)/bsc.v
	+$(LP_MAKE) xcheck xcheck-netlist XCHECK_NETLIST=$(LP_FINAL)/bsc.v
	+$(LP_MAKE) equiv EQUIV_NETLIST=$(LP_FINAL)/bsc.v
	+$(LP_MAKE) checks
	$(PYTHON) flow/check_floorplan.py --def $(LP_FINAL)/bsc.def --chains $(LP_PLACE)/scan_chains.txt
	sh tests/floorplan_bad/macro_gate.sh $(PYTHON) $(LP_FINAL)/bsc.def $(LP_PLACE)/scan_chains.txt $(LP_DIR)/floorplan_bad
	sh tests/floorplan_bad/spare_flop.sh $(PYTHON) $(LP_FINAL)/bsc.def $(LP_PLACE)/scan_chains.txt $(LP_DIR)/spare_flop_bad
	+$(LP_MAKE) check-placed check-placed-tie-bad
	+$(LP_MAKE) check-placed CHECK_PLACED_DEF=$(LP_FINAL)/bsc.def
	+$(LP_MAKE) spare-check-placed spare-check-final spare-check-bad
	$(MAKE) --no-print-directory lp-lef-pins lp-lef-pins-bad
	$(MAKE) --no-print-directory lp-power-split lp-power-split-bad lp-gate-list lp-gate-list-bad
	$(MAKE) --no-print-directory lp-clock-insertion lp-clock-insertion-bad lp-macro-clock-bad
	+$(LP_MAKE) icg-views-bad

# The logic part of the power (everything but the SRAMs) must stay within LP_LOGIC_MW, the
# part that does not rest on the SRAM model.
lp-power-split:
	$(PYTHON) flow/power_split.py --run $(LP_SIGNOFF_OUT) --def $(LP_FINAL)/bsc.def --limits signoff/bsc_lp.limits.toml \
	  --label "low-power implementation" --units --logic-max $(LP_LOGIC_MW) --out $(LP_DIR)/power_split.txt

lp-power-split-bad:
	sh tests/power_split_bad/run.sh $(PYTHON) $(LP_SIGNOFF_OUT) $(LP_FINAL)/bsc.def signoff/bsc_lp.limits.toml \
	  $(LP_DIR)/power_split_bad

# Release 1.1's split, the baseline, from its sign-off run.
power-split-1.1:
	$(PYTHON) flow/power_split.py --run $(ECO_SIGNOFF_OUT) --def $(ECO_FINAL)/bsc.def --limits signoff/bsc.limits.toml \
	  --label "release 1.1" --units --out $(ECO_DIR)/power_split.txt

lp-gate-list:
	$(PYTHON) flow/gate_list.py --def $(LP_FINAL)/bsc.def --activity $(LP_SIGNOFF_OUT)/activity/activity.tcl \
	  --out $(LP_DIR)/gate_list.txt

lp-gate-list-bad:
	sh tests/gate_list_bad/run.sh $(PYTHON) $(LP_SIGNOFF_OUT)/activity/activity.tcl $(LP_FINAL)/bsc.def \
	  $(LP_DIR)/gate_list_bad

# Hand-off views, worst paths and integration figures, by the scripts that measured release 1.0's.
# The wrapper's macro clock check must stop the workload run of a copy whose macro gates are tied
# open, which every port and the bench alone cannot see.
LP_MACRO_BAD = $(LP_DIR)/macro_clock_bad

lp-macro-clock-bad: lp-src
	rm -rf $(LP_MACRO_BAD)
	mkdir -p $(LP_MACRO_BAD)
	cp -r $(LP_SRC)/rtl $(LP_MACRO_BAD)/
	sed -i "s/u_macro_gate (.clk(clk), .en(req_q), /u_macro_gate (.clk(clk), .en(1'b1),  /" $(LP_MACRO_BAD)/rtl/bsc_sram_256x64.sv
	grep -q "u_macro_gate (.clk(clk), .en(1'b1)" $(LP_MACRO_BAD)/rtl/bsc_sram_256x64.sv
	if $(call lp_bench_command,$(LP_MACRO_BAD)/rtl,workload) > $(LP_MACRO_BAD)/sim.log 2>&1; then \
	  echo "lp-macro-clock-bad: the workload passed with the macro gates tied open"; exit 1; fi
	grep -m 1 "macro clock rose in a cycle with ce_in 0" $(LP_MACRO_BAD)/sim.log

# Insertion of every clock sink by clock, kind and gate level at SS and FF; the two clocks' flops
# must lie within 15 ps of each other at SS, and a limit of 1 ps must fail.
LP_INSERTION = PLATFORM_DIR=$(LP_DIR)/platform/asap7_m7 DEF=$(LP_FINAL)/bsc.def SPEF=$(LP_FINAL)/bsc.spef \
  SDC=$(ROOT)/constraints/bsc_flow.sdc openroad -threads $(THREADS) -exit flow/clock_insertion.tcl

lp-clock-insertion: lp-final
	$(LP_INSERTION) > $(LP_DIR)/clock_insertion.log 2>&1 || { grep "^insertion" $(LP_DIR)/clock_insertion.log; exit 1; }
	sed -n '/clock sinks/,$$p' $(LP_DIR)/clock_insertion.log | tee $(LP_DIR)/clock_insertion.txt

lp-clock-insertion-bad: lp-final
	if INSERTION_LIMIT=1 $(LP_INSERTION) > $(LP_DIR)/clock_insertion_bad.log 2>&1; then \
	  echo "lp-clock-insertion-bad: a limit of 1 ps passed"; exit 1; fi
	grep "^insertion: FAIL" $(LP_DIR)/clock_insertion_bad.log

lp-handoff: lp-final
	+$(LP_MAKE) handoff-views SIGNOFF_OUT=$(LP_SIGNOFF_OUT) HANDOFF_CONFIG=signoff/bsc_lp.toml

lp-views:
	+$(LP_MAKE) check-views check-views-bad SIGNOFF_OUT=$(LP_SIGNOFF_OUT)

lp-worst-paths:
	+$(LP_MAKE) worst-paths WORST_SIGNOFF=$(LP_SIGNOFF_OUT)

lp-integration-figures:
	+$(LP_MAKE) integration-figures LAYOUT_NAME="the low-power layout in $(patsubst $(ROOT)/%,%,$(LP_FINAL))"

lp-picture: lp-final
	convert $(LP_FINAL)/bsc.png -resize 640x -strip $(ROOT)/doc/bsc_lp_layout.png
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LP_FINAL)/bsc.def IMAGE=$(LP_DIR)/bsc_spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui flow/spare_image.tcl > $(LP_DIR)/spare_image.log 2>&1 || { tail -5 $(LP_DIR)/spare_image.log; exit 1; }
	convert $(LP_DIR)/bsc_spares.png -resize 1200x -strip $(ROOT)/doc/bsc_lp_spares.png

# The abstract's pins against release 1.1's, as for the speed grade.
LP_LEF_PINS_DIR = $(LP_DIR)/lef_pins

lp-lef-pins: lp-final eco
	mkdir -p $(LP_LEF_PINS_DIR)
	for layout in $(ECO_FINAL):release_1.1 $(LP_FINAL):low_power; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DEF=$${layout%%:*}/bsc.def LEF=$(LP_LEF_PINS_DIR)/$${layout##*:}.lef \
	    $(layout_session) flow/write_abstract.tcl > $(LP_LEF_PINS_DIR)/$${layout##*:}.log 2>&1 \
	    || { tail -20 $(LP_LEF_PINS_DIR)/$${layout##*:}.log; exit 1; }; \
	done
	$(PYTHON) flow/compare_lef_pins.py --reference $(LP_LEF_PINS_DIR)/release_1.1.lef --candidate $(LP_LEF_PINS_DIR)/low_power.lef

lp-lef-pins-bad:
	sh tests/lef_pins_bad/run.sh $(PYTHON) $(LP_LEF_PINS_DIR)/release_1.1.lef $(LP_LEF_PINS_DIR)/bad

# LOW-POWER UNITS
# Every unit of release 1.3 against release 1.1's at its ports: the SRAM wrapper on a macro
# model, the other units with the wrapper as a box on both sides, and the top in lockstep. The
# wrapper with its macro gate on req or tied high, and the report unit with a registered take
# or a gated used count, must each be rejected.
.PHONY: lp-units lp-units-bad

LP_UNITS     = PLATFORM_DIR=$(PLATFORM_DIR) sh tools/lp_units.sh $(ECO_SRC)/rtl $(LP_SRC)/rtl $(REAL_BUILD)/$(LP_NAME)/units
LP_UNITS_BAD = PLATFORM_DIR=$(PLATFORM_DIR) sh tests/lp_proofs/run_bad.sh $(ECO_SRC)/rtl $(LP_SRC)/rtl $(REAL_BUILD)/$(LP_NAME)/units_bad

lp-units: lp-src platform
	$(LP_UNITS)

lp-units-bad: lp-src platform
	$(LP_UNITS_BAD)


# METAL-ONLY ECO 2 (release 1.5)
# Release 1.4's function with the control port's read/write alternation and ID version 3. The
# source is the low-power copy with eco/eco2.patch on top; rtl/, lp/ and the bench stay as they are.
ECO2_DIR       ?= $(BUILD)/eco2
ECO2_SRC        = $(ECO2_DIR)/src
ECO2_PATCH     ?= eco/eco2.patch
ECO2_RTL_FILES  = $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/eco/eco2.design.json'))['files']))"))

.PHONY: eco2-src eco2-bench

eco2-src: $(ECO2_SRC)/.done

$(STAMP_DIR)/eco2-src: $(LP_SRC)/.done $(ECO2_PATCH) FORCE
	+$(call write_stamp,eco2 $(ECO2_PATCH),,$(ECO2_SRC)/.done)

$(ECO2_SRC)/.done: $(STAMP_DIR)/eco2-src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	cd $(ECO2_SRC) && find . -type f ! -name .done | LC_ALL=C sort | xargs sha256sum > .done

# ECO 2 BENCH
# The bench's cases of the change, each in a run of its own. Every one must pass on the patched
# source and fail on release 1.4's RTL under the same bench, with an error line that names it.
ECO2_TESTS = order_burst order_alternate order_ctrl_reset order_reset_after_write order_core_reset id_version
ECO2_BENCH_BASE = $(ECO2_DIR)/bench_base

.PHONY: eco2-bench-base

eco2-bench: eco2-src
	mkdir -p $(ECO2_DIR)/bench
	for test in $(ECO2_TESTS); do \
	  log=$(ECO2_DIR)/bench/$$test.log; \
	  ( $(call eco2_bench_command,$(ECO2_SRC),$$test) ) > $$log 2>&1 && grep -qx "BENCH PASS" $$log \
	    || { grep -m 5 "ERROR" $$log; echo "eco2-bench: $$test failed, see $$log"; exit 1; }; \
	  echo "$$test: BENCH PASS"; \
	done

eco2-bench-base: eco2-src
	rm -rf $(ECO2_BENCH_BASE)
	mkdir -p $(ECO2_BENCH_BASE)/logs
	cp -r $(LP_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(ECO2_BENCH_BASE)/
	for test in $(ECO2_TESTS); do \
	  log=$(ECO2_BENCH_BASE)/logs/$$test.log; \
	  ( $(call eco2_bench_command,$(ECO2_BENCH_BASE),$$test) ) > $$log 2>&1; \
	  if grep -qx "BENCH PASS" $$log || ! grep -qx "BENCH FAIL (.*)" $$log; then \
	    echo "eco2-bench-base: $$test did not end in BENCH FAIL on release 1.4's RTL, see $$log"; exit 1; \
	  fi; \
	  grep -m 1 "^ERROR cycle [0-9]*: $$test" $$log \
	    || { echo "eco2-bench-base: no error line of $$test in $$log"; exit 1; }; \
	done

# ECO 2 LAYOUT
# ECO 2's synthesis, net list, route on release 1.4's database, checks, sign-off, hand-off and
# DRC draws run at commit 2006718 (make eco2-signoff there). Release 1.6 carries its function on
# a layout of its own, so the ECO layout is no longer built. Its scripts (flow/eco2*,
# eco/eco2_nets.txt, eco/make_patch2.sh, tests/eco2_bad) and signoff/bsc_eco2.toml stay as they ran.

# RELEASE 1.6
# Release 1.5's function with the mended first-path detector, intake under a held beam command,
# window writes cut by a core reset, the control readys in a core reset and the TRP_CFG0 pair
# check, on a layout of its own with the low-power flow and its spare cells. The source is
# ECO 2's patched copy with r16/r16.patch on top.
R16_DIR       ?= $(BUILD)/r16
R16_SRC        = $(R16_DIR)/src
R16_PATCH     ?= r16/r16.patch
R16_NAME       = $(notdir $(R16_DIR))
R16_RTL_FILES  = $(addprefix $(ROOT)/,$(subst build/r16/,$(patsubst $(ROOT)/%,%,$(R16_DIR))/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/r16/r16.design.json'))['files']))")))
R16_FINAL      = $(R16_DIR)/bsc/final
R16_PLACE      = $(R16_DIR)/bsc/place
R16_PLATFORM   = $(R16_DIR)/platform/asap7_m7

.PHONY: r16-src

r16-src: $(R16_SRC)/.done

$(STAMP_DIR)/$(R16_NAME)-src: $(ECO2_SRC)/.done $(R16_PATCH) FORCE
	+$(call write_stamp,r16 $(R16_PATCH),,$(R16_SRC)/.done)

$(R16_SRC)/.done: $(STAMP_DIR)/$(R16_NAME)-src
	rm -rf $(R16_SRC)
	mkdir -p $(R16_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(R16_SRC)/
	patch -p1 -s -d $(R16_SRC) < $(R16_PATCH)
	cd $(R16_SRC) && find . -type f ! -name .done | LC_ALL=C sort | xargs sha256sum > .done

# Any target of the flow on release 1.6: make r16-place, r16-final, r16-scan-flush and so on.
R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R16_DIR) RTL_FILES="$(R16_RTL_FILES)" \
  IR_LIMITS=signoff/bsc_lp.limits.toml SIM_CELL_MODELS=$(ROOT)/lp/icg_model.v EQUIV_REF_GROUPS=SEQ SPARE_CELLS=1 \
  CTRL_CLOCK_TRIM=3

r16-%: r16-src platform
	+$(R16_MAKE) $*

# RELEASE 1.6 BENCH
# The cases of the five mends, each in a run of its own. Every one must pass on release 1.6's RTL
# and end in BENCH FAIL with an error line on release 1.5's RTL under the same bench and cases.
R16_TESTS      ?= first_path held_beam twiddle_reset_cut ready_core_reset cfg0_pairs
R16_BENCH_BASE  = $(R16_DIR)/bench_base

.PHONY: r16-bench r16-bench-base

r16-bench: r16-src
	mkdir -p $(R16_DIR)/bench
	for test in $(R16_TESTS); do \
	  log=$(R16_DIR)/bench/$$test.log; \
	  ( $(call eco2_bench_command,$(R16_SRC),$$test) ) > $$log 2>&1 && grep -qx "BENCH PASS" $$log \
	    || { grep -m 5 "ERROR" $$log; echo "r16-bench: $$test failed, see $$log"; exit 1; }; \
	  echo "r16-bench: $$test passed"; \
	done

r16-bench-base: r16-src eco2-src
	rm -rf $(R16_BENCH_BASE)
	mkdir -p $(R16_BENCH_BASE)/logs
	cp -r $(ECO2_SRC)/rtl $(R16_SRC)/tb $(R16_SRC)/model $(R16_SRC)/tests $(R16_BENCH_BASE)/
	for test in $(R16_TESTS); do \
	  log=$(R16_BENCH_BASE)/logs/$$test.log; \
	  ( $(call eco2_bench_command,$(R16_BENCH_BASE),$$test) ) > $$log 2>&1; \
	  grep -q "BENCH FAIL" $$log || { \
	    echo "r16-bench-base: $$test did not end in BENCH FAIL on release 1.5's RTL, see $$log"; exit 1; }; \
	  { grep -m 1 "ERROR.*$$test" $$log || grep -m 1 "ERROR" $$log; } | cut -c1-200 | grep . \
	    || { echo "r16-bench-base: no error line of $$test in $$log"; exit 1; }; \
	done

# RELEASE 1.6 SIGN-OFF
# The sign-off command on release 1.6's configuration, then the project's own scripts on its final
# netlist and layout, as for release 1.4: the cases of the mends on both RTLs, scan flush,
# four-state check, equivalence with its RTL, grid, layers and SLVT share, the floorplan and scan
# check, the placed-design check, the spare check on the placed and final databases, the
# abstract's pins against release 1.4's, the power split, the gate list, clock insertion and
# the macro clock check.
R16_SIGNOFF_OUT ?= $(BUILD)/signoff/bsc_r16
R16_MACRO_BAD    = $(R16_DIR)/macro_clock_bad
R16_LEF_PINS_DIR = $(R16_DIR)/lef_pins

.PHONY: r16-signoff r16-checks r16-handoff r16-views r16-worst-paths r16-integration-figures r16-picture \
        r16-lef-pins r16-power-split r16-power-split-bad r16-gate-list r16-gate-list-bad \
        r16-clock-insertion r16-clock-insertion-bad r16-macro-clock-bad

r16-signoff: r16-final
	signoff run signoff/bsc_r16.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(R16_SIGNOFF_OUT)
	$(MAKE) --no-print-directory r16-checks

r16-checks: r16-final
	$(MAKE) --no-print-directory r16-bench r16-bench-base
	+$(R16_MAKE) scan-flush SCAN_NETLIST=$(R16_FINAL)/bsc.v
	+$(R16_MAKE) xcheck xcheck-netlist XCHECK_NETLIST=$(R16_FINAL)/bsc.v
	+$(R16_MAKE) equiv EQUIV_NETLIST=$(R16_FINAL)/bsc.v
	+$(R16_MAKE) checks
	$(PYTHON) flow/check_floorplan.py --def $(R16_FINAL)/bsc.def --chains $(R16_PLACE)/scan_chains.txt
	sh tests/floorplan_bad/macro_gate.sh $(PYTHON) $(R16_FINAL)/bsc.def $(R16_PLACE)/scan_chains.txt $(R16_DIR)/floorplan_bad
	sh tests/floorplan_bad/spare_flop.sh $(PYTHON) $(R16_FINAL)/bsc.def $(R16_PLACE)/scan_chains.txt $(R16_DIR)/spare_flop_bad
	+$(R16_MAKE) check-placed check-placed-tie-bad
	+$(R16_MAKE) check-placed CHECK_PLACED_DEF=$(R16_FINAL)/bsc.def
	+$(R16_MAKE) spare-check-placed spare-check-final spare-check-bad
	$(MAKE) --no-print-directory r16-lef-pins
	$(MAKE) --no-print-directory r16-power-split r16-power-split-bad r16-gate-list r16-gate-list-bad
	$(MAKE) --no-print-directory r16-clock-insertion r16-clock-insertion-bad r16-macro-clock-bad
	+$(R16_MAKE) icg-views-bad

r16-power-split:
	$(PYTHON) flow/power_split.py --run $(R16_SIGNOFF_OUT) --def $(R16_FINAL)/bsc.def --limits signoff/bsc_lp.limits.toml \
	  --label "release 1.6" --units --logic-max $(LP_LOGIC_MW) --out $(R16_DIR)/power_split.txt

r16-power-split-bad:
	sh tests/power_split_bad/run.sh $(PYTHON) $(R16_SIGNOFF_OUT) $(R16_FINAL)/bsc.def signoff/bsc_lp.limits.toml \
	  $(R16_DIR)/power_split_bad

r16-gate-list:
	$(PYTHON) flow/gate_list.py --def $(R16_FINAL)/bsc.def --activity $(R16_SIGNOFF_OUT)/activity/activity.tcl \
	  --out $(R16_DIR)/gate_list.txt

r16-gate-list-bad:
	sh tests/gate_list_bad/run.sh $(PYTHON) $(R16_SIGNOFF_OUT)/activity/activity.tcl $(R16_FINAL)/bsc.def \
	  $(R16_DIR)/gate_list_bad

R16_INSERTION = PLATFORM_DIR=$(R16_PLATFORM) DEF=$(R16_FINAL)/bsc.def SPEF=$(R16_FINAL)/bsc.spef \
  SDC=$(ROOT)/constraints/bsc_flow.sdc openroad -threads $(THREADS) -exit flow/clock_insertion.tcl

r16-clock-insertion: r16-final
	$(R16_INSERTION) > $(R16_DIR)/clock_insertion.log 2>&1 || { grep "^insertion" $(R16_DIR)/clock_insertion.log; exit 1; }
	sed -n '/clock sinks/,$$p' $(R16_DIR)/clock_insertion.log | tee $(R16_DIR)/clock_insertion.txt

r16-clock-insertion-bad: r16-final
	if INSERTION_LIMIT=1 $(R16_INSERTION) > $(R16_DIR)/clock_insertion_bad.log 2>&1; then \
	  echo "r16-clock-insertion-bad: a limit of 1 ps passed"; exit 1; fi
	grep "^insertion: FAIL" $(R16_DIR)/clock_insertion_bad.log

r16-macro-clock-bad: r16-src
	rm -rf $(R16_MACRO_BAD)
	mkdir -p $(R16_MACRO_BAD)
	cp -r $(R16_SRC)/rtl $(R16_SRC)/tb $(R16_SRC)/model $(R16_SRC)/tests $(R16_MACRO_BAD)/
	sed -i "s/u_macro_gate (.clk(clk), .en(req_q), /u_macro_gate (.clk(clk), .en(1'b1),  /" $(R16_MACRO_BAD)/rtl/bsc_sram_256x64.sv
	grep -q "u_macro_gate (.clk(clk), .en(1'b1)" $(R16_MACRO_BAD)/rtl/bsc_sram_256x64.sv
	if $(call eco2_bench_command,$(R16_MACRO_BAD),workload) > $(R16_MACRO_BAD)/sim.log 2>&1 \
	  && ! grep -q "macro clock rose in a cycle with ce_in 0" $(R16_MACRO_BAD)/sim.log; then \
	  echo "r16-macro-clock-bad: the workload passed with the macro gates tied open"; exit 1; fi
	grep -m 1 "macro clock rose in a cycle with ce_in 0" $(R16_MACRO_BAD)/sim.log

# The abstract's pins against release 1.4's, both written by the hand-off's script.
r16-lef-pins: r16-final lp-final
	mkdir -p $(R16_LEF_PINS_DIR)
	for layout in $(LP_FINAL):release_1.4 $(R16_FINAL):release_1.6; do \
	  PLATFORM_DIR=$(R16_PLATFORM) DEF=$${layout%%:*}/bsc.def LEF=$(R16_LEF_PINS_DIR)/$${layout##*:}.lef \
	    $(layout_session) flow/write_abstract.tcl > $(R16_LEF_PINS_DIR)/$${layout##*:}.log 2>&1 \
	    || { tail -20 $(R16_LEF_PINS_DIR)/$${layout##*:}.log; exit 1; }; \
	done
	$(PYTHON) flow/compare_lef_pins.py --reference $(R16_LEF_PINS_DIR)/release_1.4.lef --candidate $(R16_LEF_PINS_DIR)/release_1.6.lef
	sh tests/lef_pins_bad/run.sh $(PYTHON) $(R16_LEF_PINS_DIR)/release_1.4.lef $(R16_LEF_PINS_DIR)/bad

# RELEASE 1.6 HAND-OFF
# Views, worst paths and integration figures, by the scripts that measured release 1.4's.
r16-handoff: r16-final
	+$(R16_MAKE) handoff-views SIGNOFF_OUT=$(R16_SIGNOFF_OUT) HANDOFF_CONFIG=signoff/bsc_r16.toml

r16-views:
	+$(R16_MAKE) check-views check-views-bad SIGNOFF_OUT=$(R16_SIGNOFF_OUT)

r16-worst-paths:
	+$(R16_MAKE) worst-paths WORST_SIGNOFF=$(R16_SIGNOFF_OUT)

r16-integration-figures:
	+$(R16_MAKE) integration-figures LAYOUT_NAME="the release 1.6 layout in $(patsubst $(ROOT)/%,%,$(R16_FINAL))"

r16-picture: r16-final
	convert $(R16_FINAL)/bsc.png -resize 640x -strip $(ROOT)/doc/bsc_r16_layout.png
	PLATFORM_DIR=$(R16_PLATFORM) DEF=$(R16_FINAL)/bsc.def IMAGE=$(R16_DIR)/bsc_spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui flow/spare_image.tcl > $(R16_DIR)/spare_image.log 2>&1 || { tail -5 $(R16_DIR)/spare_image.log; exit 1; }
	convert $(R16_DIR)/bsc_spares.png -resize 1200x -strip $(ROOT)/doc/bsc_r16_spares.png

# Sign-off's DRC draws on release 1.6's layout, side by side (make -j 4 r16-drc-seeds), and the
# windows that they and the sign-off run's default draw covered together.
R16_DRC_OUT   = $(R16_DIR)/signoff_drc
R16_DRC_SEEDS ?= 1 2 3 4
R16_DRC_RUNS  = $(R16_SIGNOFF_OUT) $(foreach seed,$(R16_DRC_SEEDS),$(R16_DRC_OUT)_$(seed))

.PHONY: r16-drc-seeds r16-drc-windows

r16-drc-seeds:
	$(MAKE) --no-print-directory drc-seeds DRC_CONFIG=signoff/bsc_r16.toml DRC_OUT=$(R16_DRC_OUT) \
	  DRC_SEEDS="$(R16_DRC_SEEDS)"

r16-drc-windows:
	$(MAKE) --no-print-directory drc-windows DRC_DEF=$(patsubst $(ROOT)/%,%,$(R16_FINAL))/bsc.def DRC_RUNS="$(R16_DRC_RUNS)"
