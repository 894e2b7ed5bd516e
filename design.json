{
  "top": "omx",
  "files": [
    "rtl/omx_sync.sv",
    "rtl/omx_reset_sync.sv",
    "rtl/omx_clock_mux.sv",
    "rtl/omx_clock_gate.sv",
    "rtl/omx_gearbox.sv",
    "rtl/omx_block_lock.sv",
    "rtl/omx_marker_lock.sv",
    "rtl/omx_descrambler.sv",
    "rtl/omx_lane_rx.sv",
    "rtl/omx_reset_handshake.sv",
    "rtl/omx_elastic_buffer.sv",
    "rtl/omx_deskew_fifo.sv",
    "rtl/omx_lane.sv",
    "rtl/omx_crc16.sv",
    "rtl/omx_sram_256x128.sv",
    "rtl/omx_sram_256x32.sv",
    "rtl/omx_regfile_128x64.sv",
    "rtl/omx_deskew.sv",
    "rtl/omx_delineator.sv",
    "rtl/omx_config.sv",
    "rtl/omx_find_first.sv",
    "rtl/omx_interleaver.sv",
    "rtl/omx_queue.sv",
    "rtl/omx_frame_buffer.sv",
    "rtl/omx_builder.sv",
    "rtl/omx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.204,
      "target_ns": 1.204
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.204,
      "target_ns": 1.204
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.204,
      "target_ns": 1.204
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.204,
      "target_ns": 1.204
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "omx_tb",
    "files": [
      "tb/omx_tb_pkg.sv",
      "tb/omx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate_max",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_lane +verilator+rand+reset+2 +verilator+seed+11",
      "+test=lane_errors",
      "+test=skew",
      "+test=lane_loss",
      "+test=delineation",
      "+test=buffer_full",
      "+test=config",
      "+test=test_mode",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "omx_lane"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
