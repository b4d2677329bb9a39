{
  "top": "bsc",
  "files": [
    "rtl/bsc_sync.sv",
    "rtl/bsc_reset_sync.sv",
    "rtl/bsc_sram_256x64.sv",
    "rtl/bsc_est_mem.sv",
    "rtl/bsc_butterfly.sv",
    "rtl/bsc_twiddle.sv",
    "rtl/bsc_xform.sv",
    "rtl/bsc_gold.sv",
    "rtl/bsc_ingest.sv",
    "rtl/bsc_detect.sv",
    "rtl/bsc_seq.sv",
    "rtl/bsc_tracker.sv",
    "rtl/bsc_sched.sv",
    "rtl/bsc_report.sv",
    "rtl/bsc_regs.sv",
    "rtl/bsc_ctrl_axi.sv",
    "rtl/bsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.16257, "target_ns": 1.16257},
    {"port": "ctrl_clk", "period_ns": 2.32515, "target_ns": 2.32515}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctrl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bsc_tb",
    "files": ["tb/bsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": ["+test=workload", "+test=combs", "+test=close", "+test=rescan", "+test=fullscale", "+test=backpressure", "+test=late", "+test=core_reset", "+test=ctrl_reset", "+test=both_reset +verilator+rand+reset+2 +verilator+seed+7", "+test=windows", "+test=sweep"]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bsc_func.sdc"]},
  "goal": {"figure": "measurement_cycle_engines", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
