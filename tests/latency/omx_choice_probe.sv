`timescale 1ns / 1ps

module omx_choice_probe (
  input logic         clk,
  input logic         run,

  // interleaver
  input logic         chosen_valid,
  input logic         chosen_idle,
  input logic [6:0]   chosen_client,
  input logic         renew,
  input logic [127:0] credit_positive,
  input logic [127:0] weight_nonzero,
  input logic         weight_write,
  input logic [6:0]   weight_client,
  input logic [7:0]   weight_value,

  // queue manager
  input logic [127:0] nonempty,
  input logic         stored_valid,
  input logic         link_read,
  input logic         op_link,
  input logic         link_drop,
  input logic         op_purge,
  input logic         purge_take,
  input logic [6:0]   op_client,

  // builder and port
  input logic         local_block,
  input logic         response_valid,
  input logic         choice_valid,
  input logic         choice_idle,
  input logic [6:0]   choice_client,
  input logic [127:0] odu_data,
  input logic         odu_valid,
  input logic         odu_start,
  input logic         odu_ready
);

  localparam int STALL_BINS = 13;
  localparam int HISTORY = 64;
  localparam int AFTER_STALL = 12;

  int  cycle = 0;
  bit  measuring = 0;
  int  errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("PROBE ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // choice to first word taken

  typedef struct {
    int kind;
    int time_chosen;
    int stalls_before;
    int client;
  } block_t;

  localparam int KIND_CLIENT = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_OWN_IDLE = 3;

  block_t chosen_queue [$];
  block_t order_queue [$];
  int     stalls_upto [HISTORY];
  int     stalls_total = 0;
  bit     stalled_before = 0;
  int     stall_begin = 0;
  int     run_end [$];
  int     run_length [$];

  int     latency_max = -1;
  int     latency_client_max = -1;
  int     client_choices = 0;
  int     response_blocks = 0;
  int     latency_raw_max = -1;
  int     latency_count = 0;
  int     latency_histogram [int];
  int     stall_count [STALL_BINS];
  int     stall_latency_max [STALL_BINS];
  int     stall_runs [STALL_BINS];
  int     idle_choices = 0;
  int     last_choice = -1;
  int     choice_spacing_min = -1;
  int     choices_two_apart = 0;
  int     local_blocks = 0;

  // eligibility loop

  localparam int CATEGORY_DEQUEUE = 0;
  localparam int CATEGORY_ENQUEUE = 1;
  localparam int CATEGORY_RENEW = 2;
  localparam int CATEGORY_WEIGHT = 3;
  localparam int CATEGORIES = 4;

  // reference state after the events of each of the last four cycles
  int count_of [4][128];
  int credit_of [4][128];
  int weight_of [4][128];

  bit renew_seen = 0;
  bit weight_seen = 0;
  int weight_seen_client;
  int weight_seen_value;

  bit pending [128];
  int pending_time [128];
  int pending_category [128];
  bit [2:0] pending_flags [128];

  int loop_max [CATEGORIES] = '{-1, -1, -1, -1};
  int loop_events [CATEGORIES];
  int loop_censored = 0;
  int purges = 0;
  int loop_violations = 0;
  int loop_checked_cycles = 0;
  int stored_times [$];
  int link_wait_max = -1;

  function automatic bit [2:0] expected_flags(input int snapshot, input int client);
    return {count_of[snapshot][client] > 0, credit_of[snapshot][client] > 0, weight_of[snapshot][client] > 0};
  endfunction

  function automatic bit [2:0] seen_flags(input int client);
    return {nonempty[client], credit_positive[client], weight_nonzero[client]};
  endfunction

  initial begin
    for (int snapshot = 0; snapshot < 4; snapshot++) begin
      for (int client = 0; client < 128; client++) begin
        count_of[snapshot][client] = 0;
        credit_of[snapshot][client] = 1;
        weight_of[snapshot][client] = 1;
      end
    end
    for (int client = 0; client < 128; client++) begin
      pending[client] = 0;
    end
    for (int bin = 0; bin < STALL_BINS; bin++) begin
      stall_count[bin] = 0;
      stall_latency_max[bin] = -1;
      stall_runs[bin] = 0;
    end
  end

  // Every value is taken at the rising edge before the flops move, so a
  // sample belongs to the cycle that this edge ends.
  always @(posedge clk) begin
    if (!measuring && run === 1'b1) begin
      measuring = 1;
    end
    if (measuring) begin
      sample_output();
      sample_loop();
    end
    cycle++;
  end

  function automatic void sample_output();
    bit stalled;
    bit taken;
    block_t block;
    int latency;
    int adjusted;
    int earliest;
    bit [STALL_BINS-1:0] seen_lengths;

    stalled = odu_valid === 1'b1 && odu_ready !== 1'b1;
    taken = odu_valid === 1'b1 && odu_ready === 1'b1;
    stalls_upto[cycle % HISTORY] = stalls_total;

    // runs of odu_ready low while a word waits
    if (stalled && !stalled_before) begin
      stall_begin = cycle;
    end
    if (!stalled && stalled_before) begin
      run_end.push_back(cycle - 1);
      run_length.push_back(cycle - stall_begin);
      stall_runs[(cycle - stall_begin) < STALL_BINS ? cycle - stall_begin : 0]++;
      if (run_end.size() > 16) begin
        void'(run_end.pop_front());
        void'(run_length.pop_front());
      end
    end
    stalled_before = stalled;
    if (stalled) stalls_total++;

    // choices in the order they were registered
    if (chosen_valid === 1'b1) begin
      block.kind = chosen_idle ? KIND_IDLE : KIND_CLIENT;
      block.time_chosen = cycle - 1;
      block.stalls_before = stalls_upto[(cycle - 1) % HISTORY];
      block.client = chosen_client;
      chosen_queue.push_back(block);
      if (last_choice >= 0 && (choice_spacing_min < 0 || cycle - last_choice < choice_spacing_min)) begin
        choice_spacing_min = cycle - last_choice;
      end
      if (cycle - last_choice == 2) choices_two_apart++;
      last_choice = cycle;
    end

    // blocks in the order the builder takes them
    if (local_block === 1'b1 && choice_valid === 1'b1) begin
      error("a block of the builder's own and a choice arrive in one cycle");
    end
    if (local_block === 1'b1) begin
      block.kind = response_valid ? KIND_RESPONSE : KIND_OWN_IDLE;
      block.time_chosen = cycle;
      block.stalls_before = 0;
      block.client = -1;
      order_queue.push_back(block);
      local_blocks++;
    end
    if (choice_valid === 1'b1) begin
      if (chosen_queue.size() == 0) begin
        error("choice at the builder without a registered choice");
      end else begin
        block = chosen_queue.pop_front();
        if (block.kind != (choice_idle ? KIND_IDLE : KIND_CLIENT) || (!choice_idle && block.client != choice_client)) begin
          error($sformatf("choice at the builder (idle %b, client %0d) differs from the one registered (kind %0d, client %0d)",
                          choice_idle, choice_client, block.kind, block.client));
        end
        order_queue.push_back(block);
      end
    end

    // first word of each block, matched by its tributary
    if (taken && odu_start === 1'b1) begin
      if (order_queue.size() == 0) begin
        error("block out without a decision");
        return;
      end
      block = order_queue.pop_front();
      case (block.kind)
        KIND_CLIENT: if (odu_data[7:0] !== {1'b0, 7'(block.client)}) error($sformatf("block for client %0d leaves as tributary %02h", block.client, odu_data[7:0]));
        KIND_RESPONSE: if (odu_data[7:0] !== 8'hfe) error($sformatf("response block leaves as tributary %02h", odu_data[7:0]));
        default: if (odu_data[7:0] !== 8'hff) error($sformatf("idle block leaves as tributary %02h", odu_data[7:0]));
      endcase
      if (block.kind == KIND_IDLE) idle_choices++;
      if (block.kind == KIND_CLIENT) client_choices++;
      if (block.kind == KIND_RESPONSE) response_blocks++;
      if (block.kind == KIND_CLIENT || block.kind == KIND_IDLE) begin
        latency = cycle - block.time_chosen;
        if (latency >= HISTORY) begin
          error($sformatf("choice of cycle %0d taken %0d cycles later", block.time_chosen, latency));
          return;
        end
        adjusted = latency - (stalls_total - block.stalls_before);
        latency_count++;
        if (adjusted > latency_max) latency_max = adjusted;
        if (block.kind == KIND_CLIENT && adjusted > latency_client_max) latency_client_max = adjusted;
        if (latency > latency_raw_max) latency_raw_max = latency;
        if (latency_histogram.exists(adjusted)) latency_histogram[adjusted]++;
        else latency_histogram[adjusted] = 1;

        // stalls that ended in the window or shortly before the choice
        seen_lengths = '0;
        earliest = block.time_chosen - AFTER_STALL;
        for (int run_index = 0; run_index < run_end.size(); run_index++) begin
          if (run_end[run_index] >= earliest) begin
            seen_lengths[run_length[run_index] < STALL_BINS ? run_length[run_index] : 0] = 1'b1;
          end
        end
        for (int bin = 0; bin < STALL_BINS; bin++) begin
          if (seen_lengths[bin]) begin
            stall_count[bin]++;
            if (adjusted > stall_latency_max[bin]) stall_latency_max[bin] = adjusted;
          end
        end
      end
    end
  endfunction

  // Events of a cycle are known by the next sample at the latest. The
  // reference of cycle k is made at the sample of cycle k + 1.
  function automatic void sample_loop();
    int latest;
    int previous;
    bit event_seen [128];
    int category [128];
    bit [2:0] flags;
    bit [2:0] settled;
    bit [2:0] recent;
    bit capable;

    latest = (cycle - 1) & 3;
    previous = (cycle - 2) & 3;
    for (int client = 0; client < 128; client++) begin
      count_of[latest][client] = count_of[previous][client];
      credit_of[latest][client] = credit_of[previous][client];
      weight_of[latest][client] = weight_of[previous][client];
      event_seen[client] = 0;
      category[client] = CATEGORY_WEIGHT;
    end

    // events of the previous cycle: weight, new round, then queue events
    if (weight_seen) begin
      weight_of[latest][weight_seen_client] = weight_seen_value;
      event_seen[weight_seen_client] = 1;
    end
    if (renew_seen) begin
      for (int client = 0; client < 128; client++) begin
        credit_of[latest][client] = weight_of[latest][client];
        event_seen[client] = 1;
        category[client] = CATEGORY_RENEW;
      end
    end
    if (chosen_valid === 1'b1 && chosen_idle === 1'b0) begin
      if (credit_of[latest][chosen_client] == 0) error($sformatf("client %0d chosen without credit", chosen_client));
      count_of[latest][chosen_client]--;
      if (credit_of[latest][chosen_client] > 0) credit_of[latest][chosen_client]--;
      if (count_of[latest][chosen_client] < 0) error($sformatf("client %0d chosen with an empty queue", chosen_client));
      event_seen[chosen_client] = 1;
      category[chosen_client] = CATEGORY_DEQUEUE;
    end
    if (op_link === 1'b1 && link_drop === 1'b0) begin
      count_of[latest][op_client]++;
      event_seen[op_client] = 1;
      if (category[op_client] != CATEGORY_DEQUEUE) category[op_client] = CATEGORY_ENQUEUE;
    end
    if (op_purge === 1'b1 && purge_take === 1'b1) begin
      purges++;
      count_of[latest][op_client]--;
      event_seen[op_client] = 1;
      if (category[op_client] != CATEGORY_DEQUEUE) category[op_client] = CATEGORY_ENQUEUE;
    end

    // an event that changes a flag waits until a choice can see it
    for (int client = 0; client < 128; client++) begin
      if (event_seen[client] && expected_flags(latest, client) != expected_flags(previous, client)) begin
        if (pending[client]) loop_censored++;
        pending[client] = 1;
        pending_time[client] = cycle - 1;
        pending_category[client] = category[client];
        pending_flags[client] = expected_flags(latest, client);
      end
    end

    renew_seen = renew === 1'b1;
    weight_seen = weight_write === 1'b1;
    weight_seen_client = weight_client;
    weight_seen_value = weight_value;

    // how long the state port keeps a stored frame waiting
    if (stored_valid === 1'b1) stored_times.push_back(cycle);
    if (link_read === 1'b1) begin
      if (stored_times.size() == 0) begin
        error("link without a stored frame");
      end else if (cycle - stored_times[0] - 1 > link_wait_max) begin
        link_wait_max = cycle - stored_times[0] - 1;
      end
      if (stored_times.size() != 0) void'(stored_times.pop_front());
    end

    // A choice in this cycle must see every event up to two cycles back,
    // and may see those of the last cycle.
    capable = run === 1'b1 && chosen_valid === 1'b0;
    if (capable) begin
      loop_checked_cycles++;
      for (int client = 0; client < 128; client++) begin
        flags = seen_flags(client);
        settled = expected_flags(previous, client);
        recent = expected_flags(latest, client);
        if (((flags ^ settled) & (flags ^ recent)) != 3'b000) begin
          loop_violations++;
          if (loop_violations <= 5) begin
            $display("PROBE LOOP cycle %0d client %0d: flags %03b (non-empty, credit, weight), reference %03b two cycles back",
                     cycle, client, flags, settled);
          end
        end
      end
    end

    // A choice event also waits for the next cycle in which a choice can be
    // registered; a link or a weight only for its flags.
    for (int client = 0; client < 128; client++) begin
      if (pending[client] && seen_flags(client) === pending_flags[client] &&
          (capable || pending_category[client] == CATEGORY_ENQUEUE || pending_category[client] == CATEGORY_WEIGHT)) begin
        pending[client] = 0;
        loop_events[pending_category[client]]++;
        if (cycle - pending_time[client] > loop_max[pending_category[client]]) begin
          loop_max[pending_category[client]] = cycle - pending_time[client];
        end
      end
    end
  endfunction

  function automatic void report();
    string line;
    $display("MEASURE cycles %0d", cycle);
    $display("MEASURE probe_errors %0d", errors);
    $display("MEASURE latency_max %0d %0d", latency_max, latency_count);
    $display("MEASURE latency_client_max %0d %0d", latency_client_max, client_choices);
    $display("MEASURE latency_raw_max %0d", latency_raw_max);
    line = "";
    foreach (latency_histogram[value]) begin
      line = {line, $sformatf(" %0d:%0d", value, latency_histogram[value])};
    end
    $display("MEASURE latency_histogram%s", line);
    for (int bin = 1; bin < STALL_BINS; bin++) begin
      $display("MEASURE latency_after_stall %0d %0d %0d %0d", bin, stall_latency_max[bin], stall_count[bin], stall_runs[bin]);
    end
    $display("MEASURE idle_choices %0d", idle_choices);
    $display("MEASURE choice_spacing_min %0d %0d", choice_spacing_min, choices_two_apart);
    $display("MEASURE local_blocks %0d %0d", local_blocks, response_blocks);
    $display("MEASURE loop dequeue %0d %0d", loop_max[CATEGORY_DEQUEUE], loop_events[CATEGORY_DEQUEUE]);
    $display("MEASURE loop enqueue %0d %0d", loop_max[CATEGORY_ENQUEUE], loop_events[CATEGORY_ENQUEUE]);
    $display("MEASURE loop renew %0d %0d", loop_max[CATEGORY_RENEW], loop_events[CATEGORY_RENEW]);
    $display("MEASURE loop weight %0d %0d", loop_max[CATEGORY_WEIGHT], loop_events[CATEGORY_WEIGHT]);
    $display("MEASURE loop_censored %0d", loop_censored);
    $display("MEASURE purges %0d", purges);
    $display("MEASURE loop_violations %0d %0d", loop_violations, loop_checked_cycles);
    $display("MEASURE link_wait_max %0d", link_wait_max);
  endfunction

endmodule
