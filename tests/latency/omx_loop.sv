`timescale 1ns / 1ps

// At the top the builder asks for a block once every 12 words, so this
// harness runs the queue manager alone to make choices two cycles apart.
module omx_loop;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam int  CLIENTS = 12;

  int seed = 1;
  int measure_cycles = 40000;

  logic         core_clk = 1'b0;
  logic         core_reset = 1'b1;
  wire          sweep_done;

  logic [127:0] frame_data = '0;
  logic         frame_valid = 1'b0;
  logic         frame_first = 1'b0;
  logic         frame_last = 1'b0;
  logic [6:0]   frame_client = '0;

  wire          fb_write_valid;
  wire  [6:0]   fb_write_slot;
  wire  [3:0]   fb_write_word;
  wire  [127:0] fb_write_data;
  wire          fb_write_cut;
  wire          fb_stored_valid;
  wire  [6:0]   fb_stored_slot;
  wire          fb_read_ready;
  wire  [127:0] fb_read_data;

  logic         block_ready = 1'b0;
  wire          choice_valid;
  wire          choice_idle;
  wire  [6:0]   choice_slot;
  wire  [6:0]   choice_client;
  wire  [7:0]   choice_justify;
  logic         slot_free_valid = 1'b0;
  logic [6:0]   slot_free = '0;

  logic         table_request = 1'b0;
  logic         table_write = 1'b0;
  logic [9:0]   table_address = '0;
  logic [31:0]  table_write_data = '0;
  wire          table_done;
  wire  [31:0]  table_read_data;
  wire          frame_accepted;
  wire          drop_full;
  wire          drop_off;
  wire          drop_cut;

  omx_queue u_queue (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (1'b0),
    .sweep_done       (sweep_done),
    .frame_data       (frame_data),
    .frame_valid      (frame_valid),
    .frame_first      (frame_first),
    .frame_last       (frame_last),
    .frame_cut        (1'b0),
    .frame_client     (frame_client),
    .frame_config     (1'b0),
    .fb_write_valid   (fb_write_valid),
    .fb_write_slot    (fb_write_slot),
    .fb_write_word    (fb_write_word),
    .fb_write_data    (fb_write_data),
    .fb_write_cut     (fb_write_cut),
    .fb_stored_valid  (fb_stored_valid),
    .fb_stored_slot   (fb_stored_slot),
    .block_ready      (block_ready),
    .choice_valid     (choice_valid),
    .choice_idle      (choice_idle),
    .choice_slot      (choice_slot),
    .choice_client    (choice_client),
    .choice_justify   (choice_justify),
    .slot_free_valid  (slot_free_valid),
    .slot_free        (slot_free),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .frame_accepted   (frame_accepted),
    .drop_full        (drop_full),
    .drop_off         (drop_off),
    .drop_cut         (drop_cut)
  );

  omx_frame_buffer u_frame_buffer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .fb_write_valid  (fb_write_valid),
    .fb_write_slot   (fb_write_slot),
    .fb_write_word   (fb_write_word),
    .fb_write_data   (fb_write_data),
    .fb_write_cut    (fb_write_cut),
    .fb_stored_valid (fb_stored_valid),
    .fb_stored_slot  (fb_stored_slot),
    .fb_read_valid   (1'b0),
    .fb_read_slot    (7'd0),
    .fb_read_word    (4'd0),
    .fb_read_ready   (fb_read_ready),
    .fb_read_data    (fb_read_data)
  );

  omx_choice_probe u_choice_probe (
    .clk             (core_clk),
    .run             (sweep_done),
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
    .local_block     (1'b0),
    .response_valid  (1'b0),
    .choice_valid    (choice_valid),
    .choice_idle     (choice_idle),
    .choice_client   (choice_client),
    .odu_data        (128'd0),
    .odu_valid       (1'b0),
    .odu_start       (1'b0),
    .odu_ready       (1'b0)
  );

  logic [31:0] random_state = 32'h6A09E667;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
    end
  end

  int cycle = 0;
  always @(posedge core_clk) cycle++;

  // weights through the table port, once the sweep has ended
  task automatic weight_write(input int client, input int weight);
    @(negedge core_clk);
    table_request = 1'b1;
    table_write = 1'b1;
    table_address = 10'(client);
    table_write_data = 32'(weight);
    do @(negedge core_clk); while (!table_done);
    table_request = 1'b0;
    table_write = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", measure_cycles));
    random_state ^= 32'(seed) * 32'h85EBCA77;
    if (random_state == 0) random_state = 32'h1;
    repeat (4) @(negedge core_clk);
    core_reset = 1'b0;
    wait (sweep_done === 1'b1);
    weight_write(1, 2);
    weight_write(2, 3);
    weight_write(3, 5);
    repeat (measure_cycles) @(posedge core_clk);
    u_choice_probe.report();
    $display("MEASURE end");
    $finish;
  end

  // Frames come at up to one word a cycle, as from the delineator. The
  // queues fill while no block is asked for, and drain while block_ready
  // stays high or is high at random.
  int word = 0;
  int gap = 0;
  int seq = 0;

  always @(negedge core_clk) begin
    int phase;
    phase = (cycle / 1500) % 3;
    block_ready <= sweep_done === 1'b1 && (phase == 1 || (phase == 2 && random32() % 2 == 0));

    frame_valid <= 1'b0;
    frame_first <= 1'b0;
    frame_last <= 1'b0;
    if (sweep_done === 1'b1) begin
      if (gap > 0) begin
        gap--;
      end else begin
        if (word == 0) begin
          frame_client <= 7'(random_range(0, CLIENTS - 1));
          seq++;
        end
        frame_valid <= 1'b1;
        frame_first <= word == 0;
        frame_last <= word == 11;
        frame_data <= {random32(), random32(), random32(), 32'(seq)};
        word = (word + 1) % 12;
        gap = random32() % 8 == 0 ? 1 : 0;
      end
    end
  end

  // Slots of chosen frames return after a delay, one a cycle, as if read.
  int slot_due [$];
  int slot_at [$];

  always @(negedge core_clk) begin
    slot_free_valid <= 1'b0;
    if (choice_valid === 1'b1 && choice_idle === 1'b0) begin
      slot_due.push_back(choice_slot);
      slot_at.push_back(cycle + random_range(13, 40));
    end
    if (slot_due.size() != 0 && slot_at[0] <= cycle) begin
      slot_free_valid <= 1'b1;
      slot_free <= 7'(slot_due.pop_front());
      void'(slot_at.pop_front());
    end
  end

  initial begin
    #((measure_cycles + 5000) * CORE_PERIOD_NS);
    $display("LOOP time-out");
    $finish;
  end

endmodule
