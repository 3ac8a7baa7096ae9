{
  "top": "tcpnorm6_slice",
  "files": [
    "rtl/tcpnorm_clock_gate.sv",
    "rtl/tcpnorm_sram.sv",
    "rtl/tcpnorm_parser.sv",
    "rtl/tcpnorm_state.sv",
    "rtl/tcpnorm_rewrite.sv",
    "rtl/tcpnorm_slice.sv",
    "rtl/tcpnorm6_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcpnorm_tb",
    "files": [
      "rtl/tcpnorm_sync.sv",
      "rtl/tcpnorm_reset_sync.sv",
      "rtl/tcpnorm_ingress.sv",
      "rtl/tcpnorm_offset_gen.sv",
      "rtl/tcpnorm_return.sv",
      "rtl/tcpnorm_config.sv",
      "rtl/tcpnorm_ring_node.sv",
      "rtl/tcpnorm.sv",
      "rtl/tcpnorm6.sv",
      "model/tcpnorm_ref_pkg.sv",
      "tb/tcpnorm_tb_pkg.sv",
      "tb/tcpnorm6_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_top.gen_six.gen_slice[0].u_slice",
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
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tcpnorm_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice6/slice6.mk",
    "sdc": [
      "constraints/tcpnorm_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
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
