{
  "top": "tcpnorm6",
  "files": [
    "rtl/tcpnorm_clock_gate.sv",
    "rtl/tcpnorm_sync.sv",
    "rtl/tcpnorm_reset_sync.sv",
    "rtl/tcpnorm_sram.sv",
    "rtl/tcpnorm_parser.sv",
    "rtl/tcpnorm_state.sv",
    "rtl/tcpnorm_rewrite.sv",
    "rtl/tcpnorm_slice.sv",
    "rtl/tcpnorm6_slice.sv",
    "rtl/tcpnorm_ingress.sv",
    "rtl/tcpnorm_offset_gen.sv",
    "rtl/tcpnorm_return.sv",
    "rtl/tcpnorm_config.sv",
    "rtl/tcpnorm_ring_node.sv",
    "rtl/tcpnorm.sv",
    "rtl/tcpnorm6.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcpnorm_tb",
    "files": [
      "model/tcpnorm_ref_pkg.sv",
      "tb/tcpnorm_tb_pkg.sv",
      "tb/tcpnorm6_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=six_pass",
      "+test=workload",
      "+test=forward",
      "+test=options",
      "+test=connections",
      "+test=paws_window",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=ring_frames",
      "+test=key_enable",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcpnorm_ref_pkg.sv",
  "macros": [
    "tcpnorm6_slice",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top6/top6.mk",
    "sdc": [
      "constraints/tcpnorm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mheaders_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
