Deliberate test bug: response blocks carry the fill in bytes 13 to 191.
Applies on top of the release 1.3 RTL patch.

diff -ru a/rtl/omx_builder.sv b/rtl/omx_builder.sv
--- a/rtl/omx_builder.sv
+++ b/rtl/omx_builder.sv
@@ -159,7 +159,7 @@
 
   always_ff @(posedge core_clk) begin
     if (local_start) begin
-      fill_copy <= next_response ? 8'h00 : idle_fill;
+      fill_copy <= idle_fill;
     end
   end
 
@@ -167,7 +167,7 @@
   always_comb begin
     if (starting) begin
       if (source_response) begin
-        local_word = {24'h0, response_data, local_crc[7:0], local_crc[15:8], 8'h00, local_tributary};
+        local_word = {{3{idle_fill}}, response_data, local_crc[7:0], local_crc[15:8], 8'h00, local_tributary};
       end else begin
         local_word = {{12{idle_fill}}, local_crc[7:0], local_crc[15:8], 8'h00, local_tributary};
       end
