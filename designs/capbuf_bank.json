{
  "top": "capbuf_bank",
  "files": [
    "rtl/capbuf_clock_gate.sv",
    "rtl/capbuf_sram.sv",
    "rtl/capbuf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "capbuf_tb",
    "files": [
      "rtl/capbuf_sync.sv",
      "rtl/capbuf_reset_sync.sv",
      "rtl/capbuf_ahb_slave.sv",
      "rtl/capbuf_control.sv",
      "rtl/capbuf_ingress.sv",
      "rtl/capbuf_write_stage.sv",
      "rtl/capbuf_round_robin.sv",
      "rtl/capbuf_scoreboard.sv",
      "rtl/capbuf_sequencer.sv",
      "rtl/capbuf_allocator.sv",
      "rtl/capbuf_read_cluster.sv",
      "rtl/capbuf_lane_link.sv",
      "rtl/capbuf_lane_combiner.sv",
      "rtl/capbuf_scan_gate.sv",
      "rtl/capbuf.sv",
      "tb/capbuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/cases.list",
      "tests/cases"
    ],
    "instance": "dut.gen_bank[0].u_bank",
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
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/capbuf_bank/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
