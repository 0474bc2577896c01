{
  "top": "heathfield",
  "files": [
    "build/in_order/rtl/heathfield_pkg.sv",
    "build/in_order/rtl/clock_gate.sv",
    "build/in_order/rtl/clock_mux.sv",
    "build/in_order/rtl/sram_two_port.sv",
    "build/in_order/rtl/instruction_input.sv",
    "build/in_order/rtl/issue_buffer.sv",
    "build/in_order/rtl/dependence_checker.sv",
    "build/in_order/rtl/issue_select.sv",
    "build/in_order/rtl/register_alias_table.sv",
    "build/in_order/rtl/collector_control.sv",
    "build/in_order/rtl/collector_lane.sv",
    "build/in_order/rtl/register_bank.sv",
    "build/in_order/rtl/heathfield.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "heathfield_tb",
    "files": [
      "macros/fakeregfile_128x64.v",
      "macros/fakeregfile_32x46.v",
      "build/in_order/model/heathfield_model.sv",
      "build/in_order/tb/heathfield_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=memory",
      "+test=banks",
      "+test=backpressure",
      "+test=config",
      "+test=reset",
      "+test=taglimit",
      "+test=results",
      "+test=errors",
      "+test=fairness",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/in_order/model/heathfield_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}