{
  "top": "l1c_pair",
  "files": [
    "rtl/l1c_secded_pkg.sv",
    "rtl/l1c_clock_gate.sv",
    "rtl/l1c_sync.sv",
    "rtl/l1c_reset_sync.sv",
    "rtl/l1c_secded72_enc.sv",
    "rtl/l1c_secded72_dec.sv",
    "rtl/l1c_secded28_enc.sv",
    "rtl/l1c_secded28_dec.sv",
    "rtl/l1c_data_ram.sv",
    "rtl/l1c_check_ram.sv",
    "rtl/l1c_tag_ram.sv",
    "rtl/l1c_state.sv",
    "rtl/l1c_snoop.sv",
    "rtl/l1c_line_buf.sv",
    "rtl/l1c_pipe.sv",
    "rtl/l1c_cache.sv",
    "rtl/l1c_lockstep.sv",
    "rtl/l1c_mode_seq.sv",
    "rtl/l1c_ring_regs.sv",
    "rtl/l1c_ring_node.sv",
    "rtl/l1c_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1c_pair_tb",
    "files": [
      "tb/l1c_pair_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lockstep",
      "+test=mode",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=ring",
      "+test=cases",
      "+test=wb_error"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l1c_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
