diff -ru a/rtl/primdist.sv b/rtl/primdist.sv
--- a/rtl/primdist.sv
+++ b/rtl/primdist.sv
@@ -151,6 +151,7 @@
   logic [15:0]  ring_tag [9];
   logic [7:0]   ring_mask [9];
   logic [8:0]   ring_next_sole;
+  logic         run_retire_off;
 
   logic         table_read_enable;
   logic [7:0]   table_read_ordinal;
@@ -359,6 +360,7 @@
     .token_in_tag        (ring_tag[7]),
     .token_in_mask       (ring_mask[7]),
     .token_in_next_sole  (ring_next_sole[7]),
+    .run_retire_off      (run_retire_off),
     .token_out_valid     (ring_valid[8]),
     .token_out_tag       (ring_tag[8]),
     .token_out_mask      (ring_mask[8]),
@@ -447,7 +449,8 @@
     .almost_full    (almost_full),
     .tag_error      (tag_error),
     .retired_total  (retired_total),
-    .accepted_total (accepted_total)
+    .accepted_total (accepted_total),
+    .run_retire_off (run_retire_off)
   );
 
   // Check that one token at most is on the ring
diff -ru a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -41,12 +41,13 @@
   input  logic [7:0]   almost_full,
   input  logic [7:0]   tag_error,
   input  logic [31:0]  retired_total,
-  input  logic [31:0]  accepted_total
+  input  logic [31:0]  accepted_total,
+  output logic         run_retire_off
 );
 
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h02, 8'(ORQ_DEPTH)};
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_ENABLE = 10'h001;
@@ -54,6 +55,7 @@
   localparam logic [9:0] WORD_ERROR = 10'h003;
   localparam logic [9:0] WORD_RETIRED = 10'h004;
   localparam logic [9:0] WORD_ACCEPTED = 10'h005;
+  localparam logic [9:0] WORD_CONTROL = 10'h006;
   localparam logic [6:0] BLOCK_OWNER_ROW = 7'h02;
   localparam logic [4:0] BLOCK_COUNTER = 5'h01;
 
@@ -188,6 +190,7 @@
     if (core_rst) begin
       enable <= 8'hFF;
       error <= 8'd0;
+      run_retire_off <= 1'b0;
       for (int r = 0; r < 8; r++) begin
         for (int c = 0; c < 8; c++) begin
           owner_row[r][3*c +: 3] <= 3'((c + 3 * r) % 8);
@@ -197,6 +200,9 @@
       if (write_applied && write_word == WORD_ENABLE) begin
         enable <= w_data[7:0];
       end
+      if (write_applied && write_word == WORD_CONTROL) begin
+        run_retire_off <= w_data[0];
+      end
       for (int r = 0; r < 8; r++) begin
         if (write_applied && write_word == {BLOCK_OWNER_ROW, 3'(r)}) begin
           owner_row[r] <= w_data[23:0];
@@ -250,6 +256,8 @@
       read_mux = retired_total;
     end else if (read_word == WORD_ACCEPTED) begin
       read_mux = accepted_total;
+    end else if (read_word == WORD_CONTROL) begin
+      read_mux = {31'd0, run_retire_off};
     end else if (read_word[9:3] == BLOCK_OWNER_ROW) begin
       read_mux = {8'd0, owner_row[read_word[2:0]]};
     end else if (read_word[9:5] == BLOCK_COUNTER) begin
diff -ru a/rtl/ring_master.sv b/rtl/ring_master.sv
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -7,6 +7,7 @@
   input  logic [15:0] token_in_tag,
   input  logic [7:0]  token_in_mask,
   input  logic        token_in_next_sole,
+  input  logic        run_retire_off,
   output logic        token_out_valid,
   output logic [15:0] token_out_tag,
   output logic [7:0]  token_out_mask,
@@ -109,19 +110,21 @@
     end
   end
 
+  // Clear the pair mark of passed tokens too, so that the fallback is
+  // complete one rotation after the write
   always_ff @(posedge clk) begin
     if (token_held) begin
       token_out_tag       <= token_in_tag;
       token_out_mask      <= token_in_mask;
-      token_out_next_sole <= token_in_next_sole;
+      token_out_next_sole <= token_in_next_sole && !run_retire_off;
     end else if (pair_back) begin
       token_out_tag       <= window_tag[1];
       token_out_mask      <= window_mask[1];
-      token_out_next_sole <= pair_owned && pair_sole;
+      token_out_next_sole <= pair_owned && pair_sole && !run_retire_off;
     end else begin
       token_out_tag       <= window_tag[0];
       token_out_mask      <= window_mask[0];
-      token_out_next_sole <= load_head && head_sole;
+      token_out_next_sole <= load_head && head_sole && !run_retire_off;
     end
   end
 
