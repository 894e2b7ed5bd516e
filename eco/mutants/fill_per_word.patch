Deliberate test bug: idle blocks take the fill byte at every word instead of holding the one of their first word.
Applies on top of the release 1.3 RTL patch.

diff -ru a/rtl/omx_builder.sv b/rtl/omx_builder.sv
--- a/rtl/omx_builder.sv
+++ b/rtl/omx_builder.sv
@@ -172,7 +172,7 @@
         local_word = {{12{idle_fill}}, local_crc[7:0], local_crc[15:8], 8'h00, local_tributary};
       end
     end else begin
-      local_word = {16{fill_copy}};
+      local_word = {16{source_response ? 8'h00 : idle_fill}};
     end
   end
   assign client_word = fifo_busy ? fifo_word : in_data;
