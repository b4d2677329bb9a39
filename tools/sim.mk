# SIMULATION
# One bench run on the simulator: it compiles the RTL, the macro model and the bench, then runs.
POPPY       = poppy
SIM_TEST   ?= workload
SIM_SEED   ?= 1
BENCH_FILES = $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/bsc_tb.sv

sim_command = cd $(ROOT) && $(POPPY) sim $(RTL_FILES) $(BENCH_FILES) --top bsc_tb \
  --seed $(SIM_SEED) --threads 2 +test=$(SIM_TEST) +period_ns=1.16257
