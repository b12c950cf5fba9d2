{
  "top": "sbuf_tile",
  "files": [
    "rtl/sbuf_clock_gate.sv",
    "rtl/sbuf_sram.sv",
    "rtl/sbuf_bank.sv",
    "rtl/sbuf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbuf_tb",
    "files": [
      "rtl/sbuf_sync.sv",
      "rtl/sbuf_reset_sync.sv",
      "rtl/sbuf_ingress.sv",
      "rtl/sbuf_read_cmd.sv",
      "rtl/sbuf_matcher.sv",
      "rtl/sbuf_station.sv",
      "rtl/sbuf_egress.sv",
      "rtl/sbuf_pointer_return.sv",
      "rtl/sbuf_regs.sv",
      "rtl/sbuf_ring_node.sv",
      "rtl/sbuf_slice.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/sbuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_sw",
    "plusargs": [
      "+test=workload",
      "+test=nearfull",
      "+test=violations",
      "+test=backtoback",
      "+test=northsouth",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sbuf_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sbuf_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}