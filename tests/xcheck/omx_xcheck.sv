`timescale 1ns / 1ps

module omx_xcheck;

  import omx_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real SCAN_PERIOD_NS = 10.0;

  // run options
  int  seed = 1;
  real reset_ns = RESET_MIN_NS;
  int  margin_cycles = 64;
  int  check_cycles = 2000;
  bit  traffic = 0;
  bit  alone = 0;
  int  report_limit = 8;
  int  expected_gates = 0;

  logic         core_clk = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_rst_n = '0;
  logic [31:0]  rx_data [4];
  logic         odu_ready = 1'bx;
  logic [11:0]  scan_in = '0;
  wire  [127:0] odu_data;
  wire          odu_valid;
  wire          odu_start;
  wire  [11:0]  scan_out;
  wire  [127:0] link_words;

  omx dut (
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (rx_data[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (rx_data[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (rx_data[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (rx_data[3]),
    .odu_data   (odu_data),
    .odu_valid  (odu_valid),
    .odu_start  (odu_start),
    .odu_ready  (odu_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // valid link traffic for the runs that carry frames
  omx_link_source source (
    .rx_clk   (rx_clk),
    .rx_words (link_words)
  );

  // random numbers of our own, so that a seed repeats a run
  logic [31:0] random_state = 32'h9E3779B9;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks, each with a phase of its own
  real core_phase_ns;
  real rx_phase_ns [4];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("margin=%d", margin_cycles));
    void'($value$plusargs("cycles=%d", check_cycles));
    void'($value$plusargs("gates=%d", expected_gates));
    alone = $test$plusargs("alone");
    traffic = $test$plusargs("traffic") || alone;
    random_state = random_state ^ (32'(seed) * 32'h85EBCA77);
    if (random_state == 0) random_state = 32'h1;
    core_phase_ns = (random32() % 1000) / 1000.0 * CORE_PERIOD_NS;
    for (int lane = 0; lane < 4; lane++) begin
      rx_phase_ns[lane] = (random32() % 1000) / 1000.0 * RX_PERIOD_NS;
      rx_data[lane] = 'x;
    end
    source.start(seed);
  end

  initial begin
    #0.001;
    #(core_phase_ns);
    forever begin
      #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #0.001;
      #(rx_phase_ns[lane]);
      forever begin
        #(RX_PERIOD_NS / 2) rx_clk[lane] = ~rx_clk[lane];
      end
    end

    // unknown while the lane is in reset, random or a valid link after
    always @(negedge rx_clk[lane]) begin
      #0.001;
      if (!rx_rst_n[lane]) begin
        rx_data[lane] <= 'x;
      end else if (traffic) begin
        rx_data[lane] <= link_words[32 * lane +: 32];
      end else begin
        rx_data[lane] <= random32();
      end
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;
    end
  end

  always @(negedge scan_clk) begin
    scan_in <= 12'(random32());
  end

  // every reset is held for its minimum length once all clocks run
  initial begin
    #(RX_PERIOD_NS + 0.001);
    #(reset_ns);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
  end

  // checks, sampled between the edges
  int edges_in_reset = 0;
  int cycles_after_release = 0;
  int control_errors = 0;
  int data_errors = 0;
  int checked_cycles = 0;
  int valid_cycles = 0;
  int taken_words = 0;
  int client_blocks = 0;
  int first_valid = -1;
  int first_client = -1;
  int frames_queued = 0;
  bit control_checked = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      edges_in_reset++;
    end else begin
      cycles_after_release++;
    end

    // clock gate enables, over the same cycles as the lane outputs
    omx_gate_watch_pkg::armed = cycles_after_release > margin_cycles;
  end

  // a lane reset and then a core reset alone, each in mid-traffic
  int reset_lane = -1;
  int alone_done = -1;

  initial begin
    int blocks;

    if ($test$plusargs("alone")) begin
      wait (client_blocks > 0);
      repeat (int'(random32() % 200)) @(posedge core_clk);
      reset_lane = seed % 4;
      $display("XCHECK %0.3f ns: lane %0d reset alone", $realtime, reset_lane);
      rx_rst_n[reset_lane] = 1'b0;
      #(reset_ns);
      rx_rst_n[reset_lane] = 1'b1;

      // more blocks than the shared buffer holds, so the last came through the relocked lane
      blocks = client_blocks;
      wait (client_blocks > blocks + 130);
      repeat (int'(random32() % 200)) @(posedge core_clk);
      $display("XCHECK %0.3f ns: core reset alone", $realtime);
      core_rst_n = 1'b0;
      #(reset_ns);
      core_rst_n = 1'b1;

      blocks = client_blocks;
      wait (client_blocks > blocks);
      alone_done = checked_cycles;
    end
  end

  // client frames from the start; those ahead of frame sync are lost
  always @(negedge core_clk) begin
    if (traffic && source.frame_queue.size() < 2) begin
      source.frame_queue.push_back(client_frame(frames_queued % 8, frames_queued / 8, seed));
      frames_queued++;
    end
  end

  // control outputs of the lanes, once the first resets have acted
  logic [3:0] lane_valid;
  logic [3:0] lane_marker;
  logic [7:0] lane_status [4];
  logic [1:0] lane_number [4];

  assign lane_valid = {dut.u_lane3.dsk_valid, dut.u_lane2.dsk_valid, dut.u_lane1.dsk_valid, dut.u_lane0.dsk_valid};
  assign lane_marker = {dut.u_lane3.dsk_marker, dut.u_lane2.dsk_marker, dut.u_lane1.dsk_marker, dut.u_lane0.dsk_marker};
  assign lane_status = '{dut.u_lane0.dsk_status, dut.u_lane1.dsk_status, dut.u_lane2.dsk_status, dut.u_lane3.dsk_status};
  assign lane_number = '{dut.u_lane0.dsk_lane_id, dut.u_lane1.dsk_lane_id, dut.u_lane2.dsk_lane_id, dut.u_lane3.dsk_lane_id};

  always @(negedge core_clk) begin
    if (cycles_after_release > margin_cycles) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown({lane_valid[lane], lane_marker[lane], lane_status[lane], lane_number[lane]})) begin
          control_errors++;
          report($sformatf("lane %0d: dsk_valid %b, dsk_marker %b, dsk_status %b, dsk_lane_id %b", lane,
                           lane_valid[lane], lane_marker[lane], lane_status[lane], lane_number[lane]));
        end
      end
    end
  end

  function automatic void report(input string text);
    if (control_errors + data_errors <= report_limit) begin
      $display("XCHECK %0.3f ns, cycle %0d after release: %s", $realtime, cycles_after_release, text);
    end
  endfunction

  // The outputs seen here are those of the next edge, and so is the
  // odu_ready set here. odu_ready is ignored while odu_valid is low, so it
  // stays unknown then. A word still offered in the first edges of a core
  // reset can be taken.
  always @(negedge core_clk) begin
    logic ready;
    bit   taken;

    if (odu_valid !== 1'b1) begin
      ready = 1'bx;
    end else begin
      ready = random32() % 4 != 0;
    end
    odu_ready <= ready;
    taken = odu_valid === 1'b1 && ready === 1'b1;

    // odu_valid follows the reset within three edges
    if (edges_in_reset >= 4) begin
      control_checked = 1;
      if ($isunknown(odu_valid) || $isunknown(odu_start)) begin
        control_errors++;
        report($sformatf("odu_valid %b, odu_start %b", odu_valid, odu_start));
      end
    end

    if (core_rst_n && odu_valid === 1'b1 && first_valid < 0) begin
      first_valid = cycles_after_release;
    end

    // Past the sweep idle blocks are sent, so the data must be known in
    // every cycle, not only while odu_valid is high.
    if (core_rst_n && cycles_after_release > SWEEP_CYCLES + margin_cycles) begin
      checked_cycles++;
      if ($isunknown(odu_data)) begin
        data_errors++;
        report($sformatf("odu_data %032h", odu_data));
      end
      if (odu_valid === 1'b1) valid_cycles++;
      if (taken) taken_words++;
      if (taken && odu_start === 1'b1 && odu_data[7] === 1'b0) begin
        client_blocks++;
        if (first_client < 0) first_client = checked_cycles;
      end
    end

    if (alone ? alone_done >= 0 && checked_cycles == alone_done + check_cycles
        : traffic ? first_client >= 0 && checked_cycles == first_client + check_cycles
        : checked_cycles == check_cycles) begin
      finish_run();
    end
  end

  task automatic finish_run();
    $display("XCHECK seed %0d, %s, reset %0.3f ns, %0d edges in reset, odu_valid first high %0d cycles after release",
             seed, alone ? $sformatf("link traffic, lane %0d and core reset alone", reset_lane)
             : traffic ? "link traffic" : "random lane data", reset_ns, edges_in_reset, first_valid);
    $display("XCHECK %0d cycles checked, odu_valid high in %0d, %0d words taken, %0d client blocks",
             checked_cycles, valid_cycles, taken_words, client_blocks);
    $display("XCHECK %0d cycles with an unknown control output, %0d with unknown odu_data",
             control_errors, data_errors);
    $display("XCHECK %0d clock gates watched (%0d %s), %0d enables read, %0d unknown",
             omx_gate_watch_pkg::gates, expected_gates > 0 ? expected_gates : omx_gate_watch_pkg::wrappers,
             expected_gates > 0 ? "in the netlists" : "wrappers", omx_gate_watch_pkg::samples,
             omx_gate_watch_pkg::unknown_samples);
    if (!control_checked) begin
      $error("XCHECK FAIL: the core reset was shorter than the four edges that odu_valid needs");
    end else if (control_errors != 0 || data_errors != 0) begin
      $error("XCHECK FAIL: unknown outputs after reset");
    end else if (omx_gate_watch_pkg::gates == 0) begin
      $error("XCHECK FAIL: no clock gate was found");
    end else if (omx_gate_watch_pkg::gates < omx_gate_watch_pkg::wrappers || omx_gate_watch_pkg::gates < expected_gates) begin
      $error("XCHECK FAIL: fewer clock gates watched than the design holds");
    end else if (omx_gate_watch_pkg::sampled_gates < omx_gate_watch_pkg::gates) begin
      $error("XCHECK FAIL: %0d clock gates had no clock edge in the checked cycles",
             omx_gate_watch_pkg::gates - omx_gate_watch_pkg::sampled_gates);
    end else if (omx_gate_watch_pkg::unknown_samples != 0) begin
      $error("XCHECK FAIL: unknown clock gate enables after reset");
    end else if (valid_cycles == 0 || taken_words == 0) begin
      $error("XCHECK FAIL: no word was sent in the checked cycles");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  // a run that hangs never ends in a pass
  initial begin
    #(reset_ns + (SWEEP_CYCLES + margin_cycles + check_cycles + 1000) * CORE_PERIOD_NS + (traffic ? 30000.0 : 0.0)
      + (alone ? 60000.0 : 0.0));
    $error("XCHECK FAIL: time-out%s", traffic ? ", or no client block came out" : "");
    $finish;
  end

endmodule
