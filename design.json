{
  "top": "rosetown_ecr",
  "files": [
    "rtl/rosetown_pkg.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ingress.sv",
    "rtl/crossbar.sv",
    "rtl/bank_queue.sv",
    "rtl/sift_engine.sv",
    "rtl/heap_bank.sv",
    "rtl/inversion.sv",
    "rtl/streamer.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/rosetown_ecr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosetown_ecr_tb",
    "files": [
      "tb/ecr_model_pkg.sv",
      "tb/rosetown_ecr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=stalls +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_reg +seed=5",
      "+test=reset_min +seed=6",
      "+test=registers +seed=7",
      "+test=config +seed=8",
      "+test=malformed +seed=9",
      "+test=corners +seed=10",
      "+test=sift +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ecr_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rosetown_ecr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}