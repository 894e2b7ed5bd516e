`timescale 1ns / 1ps

module omx_latency;

  import omx_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  CLIENTS = 16;

  // run options
  int seed = 1;
  int measure_cycles = 30000;
  int phase_cycles = 2500;

  logic         core_clk = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_rst_n = '0;
  logic         odu_ready = 1'b0;
  wire  [127:0] rx_words;
  wire  [127:0] odu_data;
  wire          odu_valid;
  wire          odu_start;
  wire  [11:0]  scan_out;

  omx dut (
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (rx_words[31:0]),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (rx_words[63:32]),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (rx_words[95:64]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (rx_words[127:96]),
    .odu_data   (odu_data),
    .odu_valid  (odu_valid),
    .odu_start  (odu_start),
    .odu_ready  (odu_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  omx_link_source source (
    .rx_clk   (rx_clk),
    .rx_words (rx_words)
  );

  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // clocks
  real core_phase_ns;
  real rx_phase_ns [4];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", measure_cycles));
    random_state = random_state ^ (32'(seed) * 32'h85EBCA77);
    if (random_state == 0) random_state = 32'h1;
    core_phase_ns = (random32() % 1000) / 1000.0 * CORE_PERIOD_NS;
    for (int lane = 0; lane < 4; lane++) begin
      rx_phase_ns[lane] = (random32() % 1000) / 1000.0 * RX_PERIOD_NS;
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
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;
    end
  end

  initial begin
    #(RX_PERIOD_NS + 0.001);
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
  end

  // Runs of odu_ready low take every length from 1 to 12 in turn, with gaps
  // that fill the buffer in one phase and drain it in the next.
  int stall_next = 1;
  int ready_left = 0;
  int stall_left = 0;
  int cycle = 0;

  always @(negedge core_clk) begin
    bit filling;
    cycle++;
    filling = (cycle / phase_cycles) % 2 == 0;
    if (stall_left > 0) begin
      odu_ready <= 1'b0;
      stall_left--;
    end else if (ready_left > 0) begin
      odu_ready <= 1'b1;
      ready_left--;
    end else begin
      odu_ready <= 1'b0;
      stall_left = stall_next - 1;
      stall_next = stall_next % 12 + 1;
      ready_left = filling ? random_range(2, 18) : random_range(16, 64);
    end
  end

  // frames: idle until the link is in frame sync, then the weights and
  // calendar entries, then client frames with a read now and then, and the
  // last client switched off for a while so that its queue is emptied
  int next_seq [CLIENTS];
  int frames_queued = 0;
  int tag = 0;

  function automatic void queue_config(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data);
    source.frame_queue.push_back(config_frame(8'd0, opcode, 8'(tag), address, data));
    tag++;
  endfunction

  initial begin
    foreach (next_seq[client]) next_seq[client] = 0;
    wait (dut.delineation_state == 2'd2 && dut.run === 1'b1);
    queue_config(8'h01, 16'(ADDR_WEIGHT + 1), 32'd2);
    queue_config(8'h01, 16'(ADDR_WEIGHT + 2), 32'd3);
    queue_config(8'h01, 16'(ADDR_WEIGHT + 3), 32'd4);
    queue_config(8'h01, 16'(ADDR_CAL + 7), 32'h8000 | (5 << 8) | 1);
    queue_config(8'h01, 16'(ADDR_CAL + 19), 32'h8000 | (9 << 8));
    forever begin
      @(negedge core_clk);
      if (source.frame_queue.size() < 2) begin
        if (frames_queued % 97 == 96) begin
          queue_config(8'h02, 16'(ADDR_FRAMES_IN), 32'd0);
        end else if (frames_queued == 600 || frames_queued == 800) begin
          queue_config(8'h01, 16'(ADDR_WEIGHT + CLIENTS - 1), frames_queued == 600 ? 32'd0 : 32'd1);
        end else begin
          int client;
          client = frames_queued >= 590 && frames_queued < 600 ? CLIENTS - 1 : random_range(0, CLIENTS - 1);
          source.frame_queue.push_back(client_frame(client, next_seq[client], seed));
          next_seq[client]++;
        end
        frames_queued++;
      end
    end
  end

  // measurement from the first frame sync on
  initial begin
    wait (dut.delineation_state == 2'd2 && dut.run === 1'b1);
    $display("LATENCY frame sync at %0.1f ns", $realtime);
    repeat (measure_cycles) @(posedge core_clk);
    $display("LATENCY %0d frames sent, %0d idle frames", source.frames_sent, source.idle_frames_sent);
    dut.u_choice_probe.report();
    $display("MEASURE end");
    $finish;
  end

  initial begin
    #20000;
    if (dut.delineation_state !== 2'd2) begin
      $display("LATENCY time-out: no frame sync");
      $finish;
    end
  end

endmodule

bind omx omx_choice_probe u_choice_probe (
  .clk             (core_clock),
  .run             (run),
  .chosen_valid    (u_queue.u_interleaver.chosen_valid),
  .chosen_idle     (u_queue.u_interleaver.chosen_idle),
  .chosen_client   (u_queue.u_interleaver.chosen_client),
  .renew           (u_queue.u_interleaver.renew),
  .credit_positive (u_queue.u_interleaver.credit_positive),
  .weight_nonzero  (u_queue.u_interleaver.weight_nonzero),
  .weight_write    (u_queue.u_interleaver.op_table & table_write),
  .weight_client   (u_queue.u_interleaver.op_client),
  .weight_value    (u_queue.u_interleaver.new_weight),
  .nonempty        (u_queue.nonempty),
  .stored_valid    (fb_stored_valid),
  .link_read       (u_queue.link_read),
  .op_link         (u_queue.op_link),
  .link_drop       (u_queue.link_drop),
  .op_purge        (u_queue.op_purge),
  .purge_take      (u_queue.purge_take),
  .op_client       (u_queue.op_client),
  .local_block     (u_builder.local_block),
  .response_valid  (response_valid),
  .choice_valid    (choice_valid),
  .choice_idle     (choice_idle),
  .choice_client   (choice_client),
  .odu_data        (odu_data),
  .odu_valid       (odu_valid),
  .odu_start       (odu_start),
  .odu_ready       (odu_ready)
);
