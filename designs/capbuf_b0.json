{
  "top": "capbuf",
  "files": [
    "build/b0/rtl/capbuf_clock_gate.sv",
    "build/b0/rtl/capbuf_sync.sv",
    "build/b0/rtl/capbuf_reset_sync.sv",
    "build/b0/rtl/capbuf_sram.sv",
    "build/b0/rtl/capbuf_bank.sv",
    "build/b0/rtl/capbuf_ingress.sv",
    "build/b0/rtl/capbuf_write_stage.sv",
    "build/b0/rtl/capbuf_round_robin.sv",
    "build/b0/rtl/capbuf_scoreboard.sv",
    "build/b0/rtl/capbuf_sequencer.sv",
    "build/b0/rtl/capbuf_allocator.sv",
    "build/b0/rtl/capbuf_read_cluster.sv",
    "build/b0/rtl/capbuf_lane_link.sv",
    "build/b0/rtl/capbuf_lane_combiner.sv",
    "build/b0/rtl/capbuf_scan_gate.sv",
    "build/b0/rtl/capbuf_ahb_slave.sv",
    "build/b0/rtl/capbuf_control.sv",
    "build/b0/rtl/capbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "capbuf_tb",
    "files": [
      "tb/capbuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/cases.list",
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=trace",
      "+test=order",
      "+test=errors",
      "+test=credits",
      "+test=chase",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/capbuf_model.py",
  "macros": [
    "fakeram_256x128",
    "capbuf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/capbuf/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
