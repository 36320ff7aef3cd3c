--- a/rtl/mma_issue.sv
+++ b/rtl/mma_issue.sv
@@ -19,6 +19,7 @@
 
   // ROW OUT
   input  logic                row_out_done,
+  input  logic                store_held,
 
   // BROADCAST DATA
   output logic                broadcast_load,
@@ -64,8 +65,22 @@
   logic [6:0] slots_used;
   logic       slot_free;
   logic       row_out_done_q;
+  logic       store_held_q;
+  logic       store_parity;
 
-  assign slot_free = slots_used < 7'(STORE_DEPTH);
+  // STORE PACING
+  // While the store staging held rows at the last edge, STOREs and STATUSes
+  // issue only at edges where store_parity is high, so their rows reach the
+  // staging every other cycle and a read fits between them. The flag is
+  // registered because the staging is far from issue. Neither register has
+  // a reset pin: the flag follows the staging's reset, and the parity's data
+  // term holds it low through reset.
+  always_ff @(posedge clk) begin
+    store_held_q <= store_held;
+    store_parity <= reset_q & !store_parity;
+  end
+
+  assign slot_free = (slots_used < 7'(STORE_DEPTH)) & (!store_held_q | store_parity);
 
   // ISSUE
   logic busy;
--- a/rtl/mma_store_stage.sv
+++ b/rtl/mma_store_stage.sv
@@ -16,7 +16,8 @@
   input  logic                ro_ready,
   output logic [VEC_BITS-1:0] ro_data,
   output logic [TAG_BITS-1:0] ro_tag,
-  output logic                ro_done
+  output logic                ro_done,
+  output logic                rows_held
 );
 
   logic reset_q;
@@ -44,6 +45,7 @@
   logic       output_load;
 
   assign staging_empty = (stored_rows == 7'd0) & !read_landing;
+  assign rows_held = !staging_empty;
   assign read_waiting = (stored_rows != 7'd0) & !read_landing & !row_valid;
 
   assign ro_done = ro_valid & ro_ready;
--- a/rtl/mma_top.sv
+++ b/rtl/mma_top.sv
@@ -115,6 +115,7 @@
 
   // ISSUE
   logic             ro_done;
+  logic             store_held;
   logic             broadcast_load;
   logic             broadcast_take_load;
   logic [TILES-1:0] bc_valid;
@@ -137,6 +138,7 @@
     .load_row            (load_row),
     .load_pop            (load_pop),
     .row_out_done        (ro_done),
+    .store_held          (store_held),
     .broadcast_load      (broadcast_load),
     .broadcast_take_load (broadcast_take_load),
     .bc_valid            (bc_valid),
@@ -424,7 +426,8 @@
     .ro_ready      (ro_ready),
     .ro_data       (ro_data),
     .ro_tag        (ro_tag),
-    .ro_done       (ro_done)
+    .ro_done       (ro_done),
+    .rows_held     (store_held)
   );
 
 endmodule
