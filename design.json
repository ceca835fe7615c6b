{
  "top": "bbrx_top",
  "files": [
    "rtl/bbrx_pkg.sv",
    "rtl/bbrx_apb_regs.sv",
    "rtl/bbrx_axis_out.sv",
    "rtl/bbrx_clock_gate.sv",
    "rtl/bbrx_correlator.sv",
    "rtl/bbrx_crc32.sv",
    "rtl/bbrx_cw_assembler.sv",
    "rtl/bbrx_deskew.sv",
    "rtl/bbrx_deskew_lane.sv",
    "rtl/bbrx_diff_detector.sv",
    "rtl/bbrx_elastic_buffer.sv",
    "rtl/bbrx_frame_sync.sv",
    "rtl/bbrx_ldpc_decoder.sv",
    "rtl/bbrx_merge.sv",
    "rtl/bbrx_out_packer.sv",
    "rtl/bbrx_payload_fifo.sv",
    "rtl/bbrx_phy_capture.sv",
    "rtl/bbrx_reset_sync.sv",
    "rtl/bbrx_sram_128x64.sv",
    "rtl/bbrx_stream.sv",
    "rtl/bbrx_stream_ctrl.sv",
    "rtl/bbrx_sync.sv",
    "rtl/bbrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.868, "target_ns": 0.868},
    {"port": "rx_clk0",  "period_ns": 1.157, "target_ns": 1.157},
    {"port": "rx_clk1",  "period_ns": 1.157, "target_ns": 1.157},
    {"port": "rx_clk2",  "period_ns": 1.157, "target_ns": 1.157},
    {"port": "rx_clk3",  "period_ns": 1.157, "target_ns": 1.157},
    {"port": "apb_clk",  "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst0_n", "active": "low", "sync": false},
    {"port": "rx_rst1_n", "active": "low", "sync": false},
    {"port": "rx_rst2_n", "active": "low", "sync": false},
    {"port": "rx_rst3_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bbrx_tb",
    "files": ["tb/bbrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=rate_half",
      "+test=skew64",
      "+test=rotation",
      "+test=lengths",
      "+test=mask",
      "+test=errors",
      "+test=decoder",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_apb",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["fakeregfile_128x64", "bbrx_stream"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/bbrx_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
