{
  "top": "lsd_engine",
  "files": [
    "rtl/common/lsd_pkg.sv",
    "rtl/common/lsd_clock_gate.sv",
    "rtl/engine/lsd_sram_bank.sv",
    "rtl/engine/lsd_bank_port.sv",
    "rtl/engine/lsd_loader.sv",
    "rtl/engine/lsd_expand.sv",
    "rtl/engine/lsd_node_store.sv",
    "rtl/engine/lsd_path_store.sv",
    "rtl/engine/lsd_cand_list.sv",
    "rtl/engine/lsd_search.sv",
    "rtl/engine/lsd_llr_unit.sv",
    "rtl/engine/lsd_sequencer.sv",
    "rtl/engine/lsd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsd_top_tb",
    "files": [
      "rtl/top/lsd_reset_pipe.sv",
      "rtl/top/lsd_ingress.sv",
      "rtl/top/lsd_scheduler.sv",
      "rtl/top/lsd_xbar_hop.sv",
      "rtl/top/lsd_return_hop.sv",
      "rtl/top/lsd_response.sv",
      "rtl/top/lsd_top.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/lsd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=config",
      "+test=clamp",
      "+test=race",
      "+test=feedback",
      "+test=overflow",
      "+test=backpressure",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsd_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.tcl",
    "sdc": [
      "constraints/lsd_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}