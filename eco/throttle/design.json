{
  "top": "heathfield",
  "files": [
    "build/throttle/rtl/heathfield_pkg.sv",
    "build/throttle/rtl/clock_gate.sv",
    "build/throttle/rtl/clock_mux.sv",
    "build/throttle/rtl/sram_two_port.sv",
    "build/throttle/rtl/instruction_input.sv",
    "build/throttle/rtl/issue_buffer.sv",
    "build/throttle/rtl/dependence_checker.sv",
    "build/throttle/rtl/issue_select.sv",
    "build/throttle/rtl/register_alias_table.sv",
    "build/throttle/rtl/collector_control.sv",
    "build/throttle/rtl/collector_lane.sv",
    "build/throttle/rtl/register_bank.sv",
    "build/throttle/rtl/heathfield.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066,
      "target_ns": 1.066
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
      "build/throttle/model/heathfield_model.sv",
      "build/throttle/tb/heathfield_tb.sv"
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
  "model": "build/throttle/model/heathfield_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_938/config.mk",
    "sdc": [
      "constraints/grade_938/func.sdc"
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
