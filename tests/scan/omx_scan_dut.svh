`ifdef SCAN_TOP
  omx dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .rx_clk0    (1'b0),
    .rx_clk1    (1'b0),
    .rx_clk2    (1'b0),
    .rx_clk3    (1'b0),
    .rx_rst_n0  (1'b1),
    .rx_rst_n1  (1'b1),
    .rx_rst_n2  (1'b1),
    .rx_rst_n3  (1'b1),
    .rx_data0   (rx_data0),
    .rx_data1   (rx_data1),
    .rx_data2   (rx_data2),
    .rx_data3   (rx_data3),
    .odu_ready  (odu_ready),
    .odu_data   (),
    .odu_valid  (),
    .odu_start  (),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // The top's root mux sends scan_clk down the core tree, and its reset
  // trunk is inactive in test mode.
  omx_lane dut (
    .rx_clk      (1'b0),
    .rx_rst_n    (1'b1),
    .rx_data     (rx_data),
    .core_clk    (scan_clk),
    .core_reset  (1'b0),
    .dsk_pop     (dsk_pop),
    .dsk_flush   (dsk_flush),
    .dsk_data    (),
    .dsk_marker  (),
    .dsk_valid   (),
    .dsk_lane_id (),
    .dsk_status  (),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif
