Release 1.3: the IDLE_FILL register (0x0202) in the configuration unit, the
builder's copy of the fill byte, and the fill in the payload of idle blocks.

diff -ru a/rtl/omx.sv b/rtl/omx.sv
--- a/rtl/omx.sv	2026-12-25 23:43:34.364245986 +0000
+++ b/rtl/omx.sv	2026-12-25 23:43:34.368220061 +0000
@@ -77,6 +77,7 @@
 
   logic         response_valid;
   logic [71:0]  response_data;
+  logic [7:0]   idle_fill;
   logic         response_taken;
 
   logic         fb_write_valid;
@@ -280,7 +281,8 @@
     .table_read_data   (table_read_data),
     .response_valid    (response_valid),
     .response_data     (response_data),
-    .response_taken    (response_taken)
+    .response_taken    (response_taken),
+    .idle_fill         (idle_fill)
   );
 
   omx_queue u_queue (
@@ -361,6 +363,7 @@
     .response_valid  (response_valid),
     .response_data   (response_data),
     .response_taken  (response_taken),
+    .idle_fill       (idle_fill),
     .odu_data        (odu_data),
     .odu_valid       (odu_valid),
     .odu_start       (odu_start),
diff -ru a/rtl/omx_builder.sv b/rtl/omx_builder.sv
--- a/rtl/omx_builder.sv	2026-12-25 23:43:34.364353368 +0000
+++ b/rtl/omx_builder.sv	2026-12-25 23:45:21.743249264 +0000
@@ -26,7 +26,8 @@
   output logic [127:0] odu_data,
   output logic         odu_valid,
   output logic         odu_start,
-  input  logic         odu_ready
+  input  logic         odu_ready,
+  input  logic [7:0]   idle_fill
 );
 
   localparam int FIFO_DEPTH = 5;
@@ -64,6 +65,8 @@
   logic [15:0]  local_crc;
   logic [127:0] local_word;
   logic [127:0] client_word;
+  logic         local_start;
+  logic [7:0]   fill_copy;
 
   logic         client_choice;
   logic         read_active;
@@ -150,8 +153,28 @@
     .crc  (local_crc)
   );
 
+  // Payload byte of the local block in flight, taken at its first word. A
+  // response block keeps zero, so its later words need no select of their own.
+  assign local_start = load && starting && next_local;
+
+  always_ff @(posedge core_clk) begin
+    if (local_start) begin
+      fill_copy <= next_response ? 8'h00 : idle_fill;
+    end
+  end
+
   // response data is held by its sender until response_taken
-  assign local_word = starting ? {24'h0, source_response ? response_data : 72'h0, local_crc[7:0], local_crc[15:8], 8'h00, local_tributary} : '0;
+  always_comb begin
+    if (starting) begin
+      if (source_response) begin
+        local_word = {24'h0, response_data, local_crc[7:0], local_crc[15:8], 8'h00, local_tributary};
+      end else begin
+        local_word = {{12{idle_fill}}, local_crc[7:0], local_crc[15:8], 8'h00, local_tributary};
+      end
+    end else begin
+      local_word = {16{fill_copy}};
+    end
+  end
   assign client_word = fifo_busy ? fifo_word : in_data;
 
   always_ff @(posedge core_clk) begin
diff -ru a/rtl/omx_config.sv b/rtl/omx_config.sv
--- a/rtl/omx_config.sv	2026-12-25 23:43:34.364428725 +0000
+++ b/rtl/omx_config.sv	2026-12-25 23:43:34.368374431 +0000
@@ -25,7 +25,8 @@
   input  logic [31:0]  table_read_data,
   output logic         response_valid,
   output logic [71:0]  response_data,
-  input  logic         response_taken
+  input  logic         response_taken,
+  output logic [7:0]   idle_fill
 );
 
   localparam int COUNTERS = 11;
@@ -48,6 +49,7 @@
   logic         push_local;
   logic         push_table;
   logic         command_error;
+  logic         fill_write;
 
   logic [7:0]   read_tag;
   logic [15:0]  read_address;
@@ -114,6 +116,7 @@
     local_known = 1'b1;
     local_data = 32'd0;
     case (address)
+      16'h0202: local_data = {24'd0, idle_fill};
       16'h0210: local_data = counter[0];
       16'h0211: local_data = counter[1];
       16'h0212: local_data = counter[2];
@@ -171,6 +174,18 @@
     end
   end
 
+  // Idle fill byte. It stays on the free clock, because none of this unit's
+  // gates opens on a core reset.
+  assign fill_write = execute && write_command && !table_request && address == 16'h0202;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      idle_fill <= 8'd0;
+    end else if (fill_write) begin
+      idle_fill <= write_value[7:0];
+    end
+  end
+
   // counters
   always_ff @(posedge core_clk) begin
     bip_seen <= {lane_status[26], lane_status[18], lane_status[10], lane_status[2]};
