{
  "top": "bsc",
  "files": [
    "build/eco2/src/rtl/bsc_clock_gate.sv",
    "build/eco2/src/rtl/bsc_sync.sv",
    "build/eco2/src/rtl/bsc_reset_sync.sv",
    "build/eco2/src/rtl/bsc_sram_256x64.sv",
    "build/eco2/src/rtl/bsc_est_mem.sv",
    "build/eco2/src/rtl/bsc_butterfly.sv",
    "build/eco2/src/rtl/bsc_twiddle.sv",
    "build/eco2/src/rtl/bsc_xform.sv",
    "build/eco2/src/rtl/bsc_gold.sv",
    "build/eco2/src/rtl/bsc_ingest.sv",
    "build/eco2/src/rtl/bsc_detect.sv",
    "build/eco2/src/rtl/bsc_seq.sv",
    "build/eco2/src/rtl/bsc_tracker.sv",
    "build/eco2/src/rtl/bsc_sched.sv",
    "build/eco2/src/rtl/bsc_report.sv",
    "build/eco2/src/rtl/bsc_regs.sv",
    "build/eco2/src/rtl/bsc_ctrl_axi.sv",
    "build/eco2/src/rtl/bsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.16257,
      "target_ns": 1.16257
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.32515,
      "target_ns": 2.32515
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsc_tb",
    "files": [
      "build/eco2/src/tb/bsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=combs +cases=build/eco2/src/tests/cases",
      "+test=close +cases=build/eco2/src/tests/cases",
      "+test=rescan +cases=build/eco2/src/tests/cases",
      "+test=fullscale +cases=build/eco2/src/tests/cases",
      "+test=backpressure +cases=build/eco2/src/tests/cases",
      "+test=late +cases=build/eco2/src/tests/cases",
      "+test=core_reset +cases=build/eco2/src/tests/cases",
      "+test=ctrl_reset +then=order_burst,order_alternate,order_ctrl_reset,order_reset_after_write,order_core_reset,id_version +cases=build/eco2/src/tests/cases",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco2/src/tests/cases",
      "+test=windows +then=best +cases=build/eco2/src/tests/cases",
      "+test=sweep +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/bsc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "measurement_cycle_engines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
