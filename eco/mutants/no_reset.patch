Deliberate test bug: a core reset leaves IDLE_FILL as it was.
Applies on top of the release 1.3 RTL patch.

diff -ru a/rtl/omx_config.sv b/rtl/omx_config.sv
--- a/rtl/omx_config.sv
+++ b/rtl/omx_config.sv
@@ -179,9 +179,7 @@
   assign fill_write = execute && write_command && !table_request && address == 16'h0202;
 
   always_ff @(posedge core_clk) begin
-    if (core_reset) begin
-      idle_fill <= 8'd0;
-    end else if (fill_write) begin
+    if (fill_write) begin
       idle_fill <= write_value[7:0];
     end
   end
