{
  "top": "willemite_cls",
  "files": [
    "rtl/cls_sram_64x256.sv",
    "rtl/cls_sram_256x64.sv",
    "rtl/cls_sram_256x32.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_sram_clock_gate.sv",
    "rtl/cls_reset_sync.sv",
    "rtl/cls_stream_in.sv",
    "rtl/cls_header_buffer.sv",
    "rtl/cls_walker.sv",
    "rtl/cls_extractor.sv",
    "rtl/cls_dimension.sv",
    "rtl/cls_rule_select.sv",
    "rtl/cls_result_out.sv",
    "rtl/cls_axil_slave.sv",
    "rtl/willemite_cls.sv"
  ],
  "inc": [],
  "defines": {
    "CLS_DIMENSIONS": "5",
    "CLS_PIN_RESET_GATES": "1",
    "CLS_SRAM_CLOCK_GATES": "1"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "willemite_cls_tb",
    "files": [
      "model/cls_model.sv",
      "tb/cls_traffic.sv",
      "tb/willemite_cls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mixed",
      "+test=tables",
      "+test=reset_core +seed=1",
      "+test=reset_axil +seed=1",
      "+test=reset_both +seed=1",
      "+test=malformed",
      "+test=latency",
      "+test=fields",
      "+test=readback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cls_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
