--- a/rtl/mma_load_stage.sv
+++ b/rtl/mma_load_stage.sv
@@ -187,8 +187,26 @@
     end
   end
 
+  // READ TURN
+  // While the head register is free and rows wait in the SRAM, ld_ready
+  // falls for one edge, so that the input register drains and the SRAM read
+  // starts within two edges under a stream. It never falls two edges running
+  // for this reason. With ld_ready already low and a row in the input
+  // register, that row is written at this edge and none follows, so no turn
+  // is needed. Taking one there would hold a full staging at one row in
+  // three edges.
+  logic read_turn;
+  logic read_turn_last;
+
+  assign read_turn = head_free & (stored_rows != 7'd0) & !read_landing & !read_turn_last
+                   & (ld_ready | !input_valid);
+
+  always_ff @(posedge clk) begin
+    read_turn_last <= read_turn;
+  end
+
   always_ff @(posedge clk) begin
-    ld_ready <= ready_reset_n & reset_n & reset_q & room;
+    ld_ready <= ready_reset_n & reset_n & reset_q & room & !read_turn;
   end
 
 endmodule
