{
  "top": "tcpnorm_slice",
  "files": [
    "rtl/tcpnorm_clock_gate.sv",
    "rtl/tcpnorm_sram.sv",
    "rtl/tcpnorm_parser.sv",
    "rtl/tcpnorm_state.sv",
    "rtl/tcpnorm_rewrite.sv",
    "rtl/tcpnorm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.052,
      "target_ns": 1.052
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
      "model/tcpnorm_ref_pkg.sv",
      "tb/tcpnorm_tb_pkg.sv",
      "tb/tcpnorm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.gen_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=options",
      "+test=checksum",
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
    "config": "flow/slice/slice.mk",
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
