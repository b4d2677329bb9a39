# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved build folder and reads everything from in/ below it.
EQCHECK    = eqcheck
REAL_BUILD = $(shell readlink -f $(BUILD))
EQUIV_DIR  = $(REAL_BUILD)/bsc/equiv
EQUIV_LIB  = $(REAL_BUILD)/platform/asap7_m7/lib/NLDM
EQUIV_HINTS ?= $(REAL_BUILD)/bsc/synth/stages

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA INVBUF SIMPLE SEQ, \
                  $(wildcard $(EQUIV_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                $(EQUIV_LIB)/fakeram_256x64.lib

# The reference drops scan_out, which the RTL ties low and the chains drive. EQUIV_REF_GROUPS names
# kit libraries that the RTL instantiates cells of (SEQ for the clock gates of the low-power RTL).
EQUIV_REF_GROUPS ?=
equiv_reference_command = $(GATESYN) ref --top bsc \
  $(foreach group,$(EQUIV_REF_GROUPS),--lib $(wildcard $(EQUIV_LIB)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*)) \
  --lib $(EQUIV_LIB)/fakeram_256x64.lib --remove-port scan_out \
  --threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)

equiv_job_command = sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))|" \
  -e "s|@HINTS@|$(EQUIV_HINTS)|" -e "s|@THREADS@|$(THREADS)|" \
  $(ROOT)/tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml

equiv_command = cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml

# A netlist as the reference: the kit libraries of every Vt that it instantiates, and the job
# without hints, which map RTL to synthesis. A bad candidate must end NOT-EQUIVALENT with exit 1;
# no answer (exit 2) does not count as its failure.
EQUIV_NETLIST_GROUPS = AO OA INVBUF SIMPLE SEQ
equiv_netlist_reference_command = $(GATESYN) ref --top bsc \
  $(foreach vt,LVT RVT SLVT,$(foreach group,$(EQUIV_NETLIST_GROUPS),--lib $(wildcard $(EQUIV_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  --lib $(EQUIV_LIB)/fakeram_256x64.lib --remove-port scan_out \
  --threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_REFERENCE)

equiv_netlist_job_command = $(equiv_job_command) && sed -i '/^hints:/d' $(EQUIV_DIR)/job.yaml

equiv_different_command = cd $(EQUIV_DIR) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep "Verdict" run.log | tail -1; test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT" run.log; }

.PHONY: eqcheck
eqcheck: equiv

# SIMULATION
# Netlists run from X on the kit's cell models with no specify blocks, so with zero delay.
POPPY ?= poppy

scan_sim_command = cd $(SCAN_DIR) && $(POPPY) sim -f scan_flush.f --top scan_flush_tb -nospecify --seed 1 --threads 2

xcheck_rtl_command = cd $(ROOT) && $(POPPY) sim $(RTL_FILES) $(SIM_CELL_MODELS) $(MACRO_MODEL) $(XCHECK_BENCH) \
  --top bsc_xcheck_tb --seed 1 --threads 2

xcheck_netlist_command = cd $(ROOT) && $(POPPY) sim -f $(XCHECK_DIR)/netlist.f $(XCHECK_BENCH) \
  --top bsc_xcheck_tb -nospecify --seed 1 --threads 2

# One bench run of the low-power RTL or a changed copy of it, with the clock gate's model:
# $(call lp_bench_command,RTL_FOLDER,TEST). The bench, macro model and cases are the copy's own.
lp_bench_command = cd $(ROOT) && $(POPPY) sim $(addprefix $(1)/,$(notdir $(LP_RTL_FILES))) $(ROOT)/lp/icg_model.v \
  $(LP_SRC)/tb/models/fakeram_256x64.sv $(LP_SRC)/tb/bsc_tb.sv --top bsc_tb --seed 1 --threads 2 \
  +test=$(2) +cases=$(LP_SRC)/tests/cases +period_ns=1.16257

# One bench run of a copy's RTL with its own bench, model of the macro and cases:
# $(call eco2_bench_command,SOURCE_FOLDER,TEST).
eco2_bench_command = cd $(ROOT) && $(POPPY) sim $(addprefix $(1)/rtl/,$(notdir $(LP_RTL_FILES))) $(ROOT)/lp/icg_model.v \
  $(1)/tb/models/fakeram_256x64.sv $(1)/tb/bsc_tb.sv --top bsc_tb --seed 1 --threads 2 \
  +test=$(2) +cases=$(1)/tests/cases +period_ns=1.16257
