`timescale 1ns / 1ps

module omx_link_source (
  input  logic [3:0]   rx_clk,
  output logic [127:0] rx_words
);

  import omx_tb_pkg::*;

  // frames waiting to be sent; idle frames fill the gaps
  logic [1535:0] frame_queue [$];
  int            frames_sent = 0;
  int            idle_frames_sent = 0;

  int            logical_of [4] = '{2, 0, 3, 1};
  int            first_marker = 300;

  logic [63:0]   lane_payload [4][$];
  logic [57:0]   scrambler [4];
  logic [42:0]   payload_scrambler;
  logic [7:0]    bip_sum [4];
  int            marker_count [4];
  logic [127:0]  tx_bits [4];
  int            tx_count [4];
  logic [31:0]   random_state = 32'h1234567;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void start(input int seed);
    random_state = 32'h1234567 ^ (32'(seed) * 32'h9E3779B1);
    if (random_state == 0) random_state = 32'h1;
    for (int lane = 0; lane < 4; lane++) begin
      scrambler[lane] = {random32(), random32()};
      bip_sum[lane] = '0;
      marker_count[lane] = MARKER_SPACING - first_marker;
      tx_count[lane] = int'(random32() % 32);
      tx_bits[lane] = {96'd0, random32()} & ((128'd1 << tx_count[lane]) - 1);
    end
    payload_scrambler = {random32(), random32()};
  endfunction

  // payload scrambler x^43 + 1 over bytes 4 to 191, headers left out
  function automatic logic [1535:0] scramble_payload(input logic [1535:0] frame);
    logic [1535:0] scrambled;
    scrambled = frame;
    for (int i = 32; i < 1536; i++) begin
      scrambled[i] = frame[i] ^ payload_scrambler[42];
      payload_scrambler = {payload_scrambler[41:0], scrambled[i]};
    end
    return scrambled;
  endfunction

  // a frame of the stream is cut into 24 blocks, block 4n+j on logical lane j
  function automatic void stream_fill();
    logic [1535:0] frame;
    if (frame_queue.size() != 0) begin
      frame = frame_queue.pop_front();
      frames_sent++;
    end else begin
      frame = client_frame(0, idle_frames_sent, 7, TYPE_IDLE);
      idle_frames_sent++;
    end
    frame = scramble_payload(frame);
    for (int block = 0; block < 24; block++) begin
      lane_payload[block % 4].push_back(frame[64 * block +: 64]);
    end
  endfunction

  function automatic logic [63:0] scramble(input int lane, input logic [63:0] payload);
    logic [63:0] scrambled;
    for (int i = 0; i < 64; i++) begin
      scrambled[i] = payload[i] ^ scrambler[lane][38] ^ scrambler[lane][57];
      scrambler[lane] = {scrambler[lane][56:0], scrambled[i]};
    end
    return scrambled;
  endfunction

  // markers go in after the scrambler, at the same position on every lane
  function automatic logic [65:0] next_block(input int lane);
    logic [65:0] block;
    int logical;
    logical = logical_of[lane];
    if (marker_count[lane] == 0) begin
      block = marker_block(logical, bip_sum[lane]);
      bip_sum[lane] = bip_fold(block);
    end else begin
      while (lane_payload[logical].size() == 0) begin
        stream_fill();
      end
      block = {scramble(lane, lane_payload[logical].pop_front()), 2'b10};
      bip_sum[lane] ^= bip_fold(block);
    end
    marker_count[lane] = (marker_count[lane] + 1) % MARKER_SPACING;
    return block;
  endfunction

  function automatic logic [31:0] next_word(input int lane);
    logic [31:0] word;
    while (tx_count[lane] < 32) begin
      tx_bits[lane] |= {62'd0, next_block(lane)} << tx_count[lane];
      tx_count[lane] += 66;
    end
    word = tx_bits[lane][31:0];
    tx_bits[lane] = tx_bits[lane] >> 32;
    tx_count[lane] -= 32;
    return word;
  endfunction

  // data changes on the falling edge, away from the sampling edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge rx_clk[lane]) begin
      rx_words[32 * lane +: 32] <= next_word(lane);
    end
  end

endmodule
