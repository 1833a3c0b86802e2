{
  "top": "rru_link",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/rru_bist.sv",
    "rtl/rru_clock_mux.sv",
    "rtl/rru_gray_counter.sv",
    "rtl/rru_link_alloc.sv",
    "rtl/rru_ring_node.sv",
    "rtl/rru_sync.sv",
    "rtl/rru_link_regs.sv",
    "rtl/rru_clock_gate.sv",
    "rtl/rru_link_release.sv",
    "rtl/rru_link_response.sv",
    "rtl/rru_sram_128x64.sv",
    "rtl/rru_payload.sv",
    "rtl/rru_port_in.sv",
    "rtl/rru_port_out.sv",
    "rtl/rru_reset_sync.sv",
    "rtl/rru_tag_file.sv",
    "rtl/rru_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rru_tb",
    "instance": "dut.u_link0",
    "files": [
      "rtl/rru_dispatch.sv",
      "rtl/rru_hazard.sv",
      "rtl/rru_request_queue.sv",
      "rtl/rru_top_regs.sv",
      "rtl/rru_top.sv",
      "tb/rru_tb_pkg.sv",
      "tb/rru_tb_client.sv",
      "tb/rru_tb_link.sv",
      "tb/rru_tb_ring.sv",
      "tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=bist",
      "+test=errors",
      "+test=test_mode",
      "+test=atomic_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rru_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rru_link/config.mk",
    "sdc": [
      "constraints/rru_link.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
