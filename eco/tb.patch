Idle fill checks of release 1.3 in the testbench. Runs changed:
  +test=config         a fill of 0xA5 under traffic, then fills 0xFF, 0x00 and 0xA5 written at every word of an idle block, free-running and with odu_ready held low, each read back
  +test=reset_core     a fill of 0xA5 before each mid-traffic core reset, read as zero after it with zero idle payload
  +test=line_rate_max  a closing stretch in which the builder's own idle blocks carry a fill of 0x5A
Every idle block is checked against its fill in all runs. The other runs are unchanged.

diff -ru a/tb/omx_tb.sv b/tb/omx_tb.sv
--- a/tb/omx_tb.sv
+++ b/tb/omx_tb.sv
@@ -228,6 +228,7 @@
   int     cal_model [256];
   int     slot_cap_model = 32;
   int     cal_length_model = 256;
+  int     idle_fill_model = 0;
 
   // stream of bytes cut into blocks for the four logical lanes
   logic [7:0]  stream_bytes [$];
@@ -268,6 +269,19 @@
   int       next_tag = 0;
   int       reads_waiting = 0;
   bit       read_burst = 0;
+  int       reads_sent = 0;
+
+  // The fill that idle blocks take from here on, and the writes sent whose
+  // effect has not shown yet, each with its frame and the first read after it.
+  logic [7:0] fill_now = 8'h00;
+  logic [7:0] fill_pending [$];
+  int         fill_frame [$];
+  int         fill_first_read [$];
+  longint     flight_block = -1;
+  logic [7:0] flight_fill = 8'h00;
+  int         flight_checked = 0;
+  int         fill_blocks = 0;
+  int         fill_waiting = 0;
 
   function automatic void model_reset();
     for (int c = 0; c < 128; c++) begin
@@ -278,6 +292,7 @@
     end
     slot_cap_model = 32;
     cal_length_model = 256;
+    idle_fill_model = 0;
   endfunction
 
   function automatic void model_write(input int address, input logic [31:0] data);
@@ -292,6 +307,8 @@
     end else if (address == ADDR_CAL_LENGTH) begin
       value = int'(data[8:0]);
       cal_length_model = value == 0 ? 1 : value > 256 ? 256 : value;
+    end else if (address == ADDR_IDLE_FILL) begin
+      idle_fill_model = int'(data[7:0]);
     end
   endfunction
 
@@ -305,6 +322,8 @@
       data = slot_cap_model;
     end else if (address == ADDR_CAL_LENGTH) begin
       data = cal_length_model;
+    end else if (address == ADDR_IDLE_FILL) begin
+      data = idle_fill_model;
     end else begin
       return 0;
     end
@@ -465,8 +484,14 @@
     next_tag++;
     add_frame(KIND_CONFIG, -1, 0, 192);
     if (command.opcode == 1) model_write(command.address, command.data);
+    if (command.opcode == 1 && command.address == ADDR_IDLE_FILL) begin
+      fill_pending.push_back(command.data[7:0]);
+      fill_frame.push_back(frames.size() - 1);
+      fill_first_read.push_back(reads_sent);
+    end
     if (command.read_id >= 0) begin
       index = command.read_id;
+      reads_sent++;
       reads[index].tag = tag;
       reads[index].sent = 1;
       reads[index].lossy = frames[frames.size() - 1].lossy;
@@ -822,6 +847,8 @@
   int          ready_left = 0;
   bit          ready_level = 1'b0;
   int          stall_length = 1;
+  int          stop_word = 0;
+  bit          stop_reached = 0;
   bit          hold_pending = 0;
   logic [128:0] held_word;
   bit          valid_seen = 0;
@@ -836,6 +863,9 @@
   int          position_mark [128];
   int          idle_blocks = 0;
   int          client_blocks = 0;
+  longint      block_number = 0;
+  int          backlog_at_start = 0;
+  int          backlog_before = 0;
   longint      core_cycles = 0;
 
   // backlog and figures
@@ -947,6 +977,72 @@
     return block_words[8 * k +: 8];
   endfunction
 
+  // the writes up to this pending one have taken effect
+  function automatic void fill_take(input int last);
+    fill_now = fill_pending[last];
+    for (int j = 0; j <= last; j++) begin
+      void'(fill_pending.pop_front());
+      void'(fill_frame.pop_front());
+      void'(fill_first_read.pop_front());
+    end
+  endfunction
+
+  function automatic void fill_reset();
+    fill_now = 8'h00;
+    fill_pending.delete();
+    fill_frame.delete();
+    fill_first_read.delete();
+    flight_block = -1;
+  endfunction
+
+  // A response proves that every write sent ahead of its read has taken
+  // effect, unless the write's frame was lost to a disturbance.
+  function automatic void fill_response(input int read);
+    int last;
+    last = -1;
+    foreach (fill_pending[j]) begin
+      if (fill_first_read[j] <= read && !frames[fill_frame[j]].lossy) last = j;
+    end
+    if (last >= 0) fill_take(last);
+  endfunction
+
+  // Called with odu_ready held low once the pending writes have surely taken
+  // effect. The block on the port keeps the fill it started with, and every
+  // later one takes the new fill.
+  function automatic void fill_settle();
+    flight_block = odu_start ? block_number + 1 : block_number;
+    flight_fill = fill_now;
+    if (fill_pending.size() > 0) fill_take(fill_pending.size() - 1);
+  endfunction
+
+  // bytes 4 to 191 all carry the block's fill, which follows the writes in order
+  function automatic void check_idle_fill();
+    logic [7:0] fill;
+    int found;
+    fill = block_byte(4);
+    for (int k = 5; k < 192; k++) begin
+      if (block_byte(k) != fill) begin
+        error($sformatf("idle block byte %0d is 0x%02h, byte 4 is 0x%02h", k, block_byte(k), fill));
+        return;
+      end
+    end
+    if (fill != 8'h00) fill_blocks++;
+    if (fill != 8'h00 && backlog_before >= 3) fill_waiting++;
+    if (block_number == flight_block) begin
+      flight_checked++;
+      if (fill != flight_fill) error($sformatf("idle block in flight at a write has fill 0x%02h, not its first 0x%02h", fill, flight_fill));
+      return;
+    end
+    if (fill == fill_now) return;
+    found = -1;
+    foreach (fill_pending[j]) begin
+      if (found < 0 && fill_pending[j] == fill) found = j;
+    end
+    if (found >= 0) fill_take(found);
+    else if (fill_pending.size() > 0) error($sformatf("idle block has fill 0x%02h, expected 0x%02h or a pending write's", fill, fill_now));
+    else error($sformatf("idle block has fill 0x%02h, expected 0x%02h", fill, fill_now));
+  endfunction
+
   function automatic void check_response();
     int tag;
     int found;
@@ -974,6 +1070,7 @@
     end
     data = block_words[95:64];
     reads[found].done = 1;
+    fill_response(found);
     reads[found].data = data;
     reads[found].status = block_byte(12);
     if (!reads[found].lossy && !reads[found].may_drop) reads_waiting--;
@@ -1097,7 +1194,7 @@
       idle_blocks++;
       if (trace_on) trace.push_back({sure_per_client[trace_client] >= 2, TRIB_IDLE});
       if (justify != 0) error($sformatf("idle block with justification count %0d", justify));
-      if (block_words[1535:32] != '0) error("idle block payload is not zero");
+      check_idle_fill();
       positions_seen++;
     end else if (tributary == TRIB_RESPONSE) begin
       if (justify != 0) error($sformatf("response block with justification count %0d", justify));
@@ -1140,6 +1237,14 @@
         ready_left--;
         return ready_level;
       end
+      5: begin
+        // high until word stop_word of an idle block is on the port, then low
+        if (!stop_reached && odu_valid && (odu_start ? odu_data[7:0] : block_words[7:0]) == TRIB_IDLE
+            && (odu_start ? 0 : in_block ? word_count : -1) == stop_word) begin
+          stop_reached = 1;
+        end
+        return !stop_reached;
+      end
       default: return 1'b0;
     endcase
   endfunction
@@ -1194,6 +1299,9 @@
       if (odu_valid && ready) begin
         if (odu_start) begin
           block_start = $realtime;
+          block_number++;
+          backlog_before = backlog_at_start;
+          backlog_at_start = sure_backlog;
           leaving_client = odu_data[7:0] < 8'h80 ? int'(odu_data[7:0]) : -1;
           if (in_block) error($sformatf("odu_start after %0d words of a block", word_count));
           in_block = 1;
@@ -1247,6 +1355,7 @@
     foreach (client_mark[c]) client_mark[c] = 0;
     foreach (position_mark[c]) position_mark[c] = 0;
     model_reset();
+    fill_reset();
     for (int c = 0; c < 128; c++) begin
       client_off[c] = 0;
     end
@@ -1587,6 +1696,8 @@
     int first_index, last_index;
     int missing;
     int dropped_before;
+    int fill_base;
+    int own_base;
     real figure;
     use_clients(128);
     client_mode = 0;
@@ -1632,6 +1743,29 @@
     $display("line_rate_max: %0d frames dropped with odu_ready toggling", dropped_as_expected - dropped_before);
     check_totals("line_rate_max", dropped_as_expected - dropped_before);
     weight_bound(dropped_as_expected - dropped_before);
+
+    // With odu_ready high nine cycles in ten at the full input rate the reader
+    // falls behind now and then, and the builder inserts idle blocks of its own.
+    // An idle block decided while frames surely waited is one of these, since
+    // every calendar position is open. It is decided after the block before it
+    // has started, so three frames sure at that start leave one unchosen.
+    write_reg(ADDR_IDLE_FILL, 32'h0000_005A);
+    fill_base = fill_blocks;
+    own_base = fill_waiting;
+    use_clients(128);
+    client_mode = 0;
+    limit_total = 100000;
+    limit_client = 100000;
+    traffic_on = 1;
+    ready_mode = 4;
+    wait_ns(600.0);
+    ready_mode = 1;
+    ready_chance = 90;
+    wait_ns(1500.0);
+    $display("line_rate_max: %0d idle blocks with fill 0x5A, %0d of them with frames waiting", fill_blocks - fill_base,
+             fill_waiting - own_base);
+    if (fill_waiting == own_base) error("line_rate_max: no idle block with the fill came out while frames waited");
+    drain(6000.0, "idle fill");
   endtask
 
   // No round keeps all 128 clients backlogged, since the builder always holds
@@ -1751,22 +1885,29 @@
 
   task automatic test_reset_core();
     logic [31:0] value;
+    int idle_base;
     use_clients(8);
     client_mode = 2;
     ready_mode = 1;
     ready_chance = 70;
     bring_up("reset_core");
 
+    // a fill written before each reset reads zero after it, and idle blocks are zero again
     for (int round = 0; round < 3; round++) begin
+      write_reg(ADDR_IDLE_FILL, 32'h0000_00A5);
       wait_ns(600.0 + random_range(0, 200));
       if (round == 1) begin
         ready_mode = 4;
         cycles(30);
       end
       core_reset_at(real'(round) / 3.0 + random_range(0, 30) / 100.0);
+      idle_base = idle_blocks;
       ready_mode = 1;
       void'(config_read(ADDR_SLOT_CAP));
       wait_recovered(3600.0, $sformatf("core reset %0d", round));
+      read_reg(ADDR_IDLE_FILL, value);
+      $display("core reset %0d: %0d idle blocks after it", round, idle_blocks - idle_base);
+      if (idle_blocks == idle_base) error($sformatf("core reset %0d: no idle block came out after it", round));
     end
 
     // a marker arrives during the sweep
@@ -2160,6 +2301,10 @@
     bring_up("config");
     note_counters();
 
+    // every block below runs with a fill, so clients and responses are checked against it
+    read_reg(ADDR_IDLE_FILL, value);
+    write_reg(ADDR_IDLE_FILL, 32'hC35A_96A5);
+
     // reads and writes of every kind in mid-traffic
     for (int i = 0; i < 6; i++) begin
       config_write(ADDR_WEIGHT + random_range(0, 127), random_range(1, 255));
@@ -2305,6 +2450,45 @@
     traffic_on = 1;
     drain(8000.0, "config");
     test_calendar_write();
+    test_idle_fill();
+  endtask
+
+  // The source sends idle frames only from here on, so every block but the
+  // responses is an idle block.
+  task automatic test_idle_fill();
+    logic [7:0] fills [3] = '{8'hFF, 8'h00, 8'hA5};
+    logic [31:0] value;
+    int base;
+    traffic_on = 0;
+
+    // writes landing at any word of free-running blocks, and with random stalls
+    base = fill_blocks;
+    ready_mode = 0;
+    for (int i = 0; i < 36; i++) begin
+      if (i == 18) ready_mode = 1;
+      config_write(ADDR_IDLE_FILL, (random32() & 32'hFFFF_FF00) | fills[i % 3]);
+      repeat (random_range(0, 2)) queue_frame(OPCODE_SOURCE, 0);
+    end
+    read_reg(ADDR_IDLE_FILL, value);
+    $display("idle fill: %0d idle blocks with a fill over 36 writes", fill_blocks - base);
+
+    // Each write lands while word k of an idle block is held with odu_ready
+    // low, which at word 11 holds the write across the next block's start.
+    flight_checked = 0;
+    for (int word = 0; word < 12; word++) begin
+      stop_word = word;
+      stop_reached = 0;
+      ready_mode = 5;
+      while (!stop_reached) cycles(1);
+      config_write(ADDR_IDLE_FILL, (random32() & 32'hFFFF_FF00) | fills[word % 3]);
+      while (fill_pending.size() == 0 || !frames[fill_frame[0]].sent) cycles(4);
+      wait_ns(pipe_ns);
+      fill_settle();
+      ready_mode = 1;
+      read_reg(ADDR_IDLE_FILL, value);
+    end
+    $display("idle fill: %0d of 12 blocks held at a write checked", flight_checked);
+    if (flight_checked != 12) error($sformatf("idle fill: %0d of 12 blocks held at a write were checked", flight_checked));
   endtask
 
   // With CAL_LENGTH 1 every choice reads position 0 ahead, so the writes to
diff -ru a/tb/omx_tb_pkg.sv b/tb/omx_tb_pkg.sv
--- a/tb/omx_tb_pkg.sv
+++ b/tb/omx_tb_pkg.sv
@@ -18,6 +18,7 @@
   localparam int ADDR_CAL        = 'h0100;
   localparam int ADDR_SLOT_CAP   = 'h0200;
   localparam int ADDR_CAL_LENGTH = 'h0201;
+  localparam int ADDR_IDLE_FILL  = 'h0202;
   localparam int ADDR_FRAMES_IN  = 'h0210;
   localparam int ADDR_DROP_CRC   = 'h0211;
   localparam int ADDR_DROP_FULL  = 'h0212;
@@ -131,7 +132,7 @@
   function automatic bit known_address(input int address);
     if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 128) return 1;
     if (address >= ADDR_CAL && address < ADDR_CAL + 256) return 1;
-    if (address == ADDR_SLOT_CAP || address == ADDR_CAL_LENGTH) return 1;
+    if (address == ADDR_SLOT_CAP || address == ADDR_CAL_LENGTH || address == ADDR_IDLE_FILL) return 1;
     if (address >= ADDR_FRAMES_IN && address <= ADDR_CMD_ERR) return 1;
     if (address >= ADDR_BIP_ERR && address < ADDR_BIP_ERR + 4) return 1;
     if (address >= ADDR_LANE && address < ADDR_LANE + 4) return 1;
