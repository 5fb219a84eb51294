diff -ru a/rtl/hop_station.sv b/rtl/hop_station.sv
--- a/rtl/hop_station.sv
+++ b/rtl/hop_station.sv
@@ -8,12 +8,16 @@
   input  logic        token_in_valid,
   input  logic [15:0] token_in_tag,
   input  logic [7:0]  token_in_mask,
+  input  logic        token_in_next_sole,
   output logic        token_out_valid,
   output logic [15:0] token_out_tag,
   output logic [7:0]  token_out_mask,
+  output logic        token_out_next_sole,
 
   input  logic        head_valid,
   input  logic [15:0] head_tag,
+  input  logic        second_valid,
+  input  logic        released_last,
   output logic        release_head,
   output logic        tag_error
 );
@@ -21,13 +25,17 @@
   logic owned;
   logic tag_equal;
   logic match;
+  logic second_release;
 
   // Test the token against the head
   assign owned     = token_in_valid && token_in_mask[STATION] && head_valid;
   assign tag_equal = (head_tag == token_in_tag);
   assign match     = owned && tag_equal;
 
-  assign release_head = match;
+  // Release the second entry of a pair one cycle after the head
+  assign second_release = released_last && token_out_next_sole && head_valid;
+
+  assign release_head = match || second_release;
   assign tag_error    = owned && !tag_equal;
 
   // Pass the token on
@@ -40,8 +48,9 @@
   end
 
   always_ff @(posedge clk) begin
-    token_out_tag  <= token_in_tag;
-    token_out_mask <= token_in_mask;
+    token_out_tag       <= token_in_tag;
+    token_out_mask      <= token_in_mask;
+    token_out_next_sole <= token_in_valid && token_in_next_sole && (!match || second_valid);
     if (match) begin
       token_out_mask[STATION] <= 1'b0;
     end
diff -ru a/rtl/primdist.sv b/rtl/primdist.sv
--- a/rtl/primdist.sv
+++ b/rtl/primdist.sv
@@ -150,6 +150,7 @@
   logic [8:0]   ring_valid;
   logic [15:0]  ring_tag [9];
   logic [7:0]   ring_mask [9];
+  logic [8:0]   ring_next_sole;
 
   logic         table_read_enable;
   logic [7:0]   table_read_ordinal;
@@ -314,57 +315,61 @@
       .ENGINE    (n),
       .ORQ_DEPTH (ORQ_DEPTH)
     ) u_slice (
-      .clk             (core_clk),
-      .rst             (core_rst),
-      .scan_en         (scan_en),
-      .spine_valid     (spine_valid[n / 4]),
-      .spine_col_mask  (spine_col_mask[n / 4]),
-      .spine_row_mask  (spine_row_mask[n / 4]),
-      .spine_item      (spine_item[n / 4]),
-      .owner_rows      (owner_rows),
-      .enable          (enable[n]),
-      .hit_return      (hit_return[n]),
-      .almost_full     (almost_full[n]),
-      .wk_valid        (wk_valid[n]),
-      .wk_data         (wk_data[n]),
-      .wk_credit       (wk_credit[n]),
-      .rq_valid        (rq_valid[n]),
-      .rq_data         (rq_data[n]),
-      .rq_credit       (rq_credit[n]),
-      .of_valid        (of_valid[n]),
-      .of_data         (of_data[n]),
-      .token_in_valid  (ring_valid[(n + 8) % 9]),
-      .token_in_tag    (ring_tag[(n + 8) % 9]),
-      .token_in_mask   (ring_mask[(n + 8) % 9]),
-      .token_out_valid (ring_valid[n]),
-      .token_out_tag   (ring_tag[n]),
-      .token_out_mask  (ring_mask[n]),
-      .release_valid   (release_valid[n]),
-      .release_data    (release_data[n]),
-      .release_busy    (release_busy[n]),
-      .offset_valid    (offset_valid[n]),
-      .offset_data     (offset_data),
-      .tag_error       (tag_error[n])
+      .clk                 (core_clk),
+      .rst                 (core_rst),
+      .scan_en             (scan_en),
+      .spine_valid         (spine_valid[n / 4]),
+      .spine_col_mask      (spine_col_mask[n / 4]),
+      .spine_row_mask      (spine_row_mask[n / 4]),
+      .spine_item          (spine_item[n / 4]),
+      .owner_rows          (owner_rows),
+      .enable              (enable[n]),
+      .hit_return          (hit_return[n]),
+      .almost_full         (almost_full[n]),
+      .wk_valid            (wk_valid[n]),
+      .wk_data             (wk_data[n]),
+      .wk_credit           (wk_credit[n]),
+      .rq_valid            (rq_valid[n]),
+      .rq_data             (rq_data[n]),
+      .rq_credit           (rq_credit[n]),
+      .of_valid            (of_valid[n]),
+      .of_data             (of_data[n]),
+      .token_in_valid      (ring_valid[(n + 8) % 9]),
+      .token_in_tag        (ring_tag[(n + 8) % 9]),
+      .token_in_mask       (ring_mask[(n + 8) % 9]),
+      .token_in_next_sole  (ring_next_sole[(n + 8) % 9]),
+      .token_out_valid     (ring_valid[n]),
+      .token_out_tag       (ring_tag[n]),
+      .token_out_mask      (ring_mask[n]),
+      .token_out_next_sole (ring_next_sole[n]),
+      .release_valid       (release_valid[n]),
+      .release_data        (release_data[n]),
+      .release_busy        (release_busy[n]),
+      .offset_valid        (offset_valid[n]),
+      .offset_data         (offset_data),
+      .tag_error           (tag_error[n])
     );
   end
 
   // Close the ring
   ring_master u_master (
-    .clk             (core_clk),
-    .rst             (core_rst),
-    .token_in_valid  (ring_valid[7]),
-    .token_in_tag    (ring_tag[7]),
-    .token_in_mask   (ring_mask[7]),
-    .token_out_valid (ring_valid[8]),
-    .token_out_tag   (ring_tag[8]),
-    .token_out_mask  (ring_mask[8]),
-    .read_enable     (table_read_enable),
-    .read_ordinal    (table_read_ordinal),
-    .read_tag        (table_read_tag),
-    .read_mask       (table_read_mask),
-    .written_count   (table_written_count),
-    .retire_count    (retire_count),
-    .retired_total   (retired_total)
+    .clk                 (core_clk),
+    .rst                 (core_rst),
+    .token_in_valid      (ring_valid[7]),
+    .token_in_tag        (ring_tag[7]),
+    .token_in_mask       (ring_mask[7]),
+    .token_in_next_sole  (ring_next_sole[7]),
+    .token_out_valid     (ring_valid[8]),
+    .token_out_tag       (ring_tag[8]),
+    .token_out_mask      (ring_mask[8]),
+    .token_out_next_sole (ring_next_sole[8]),
+    .read_enable         (table_read_enable),
+    .read_ordinal        (table_read_ordinal),
+    .read_tag            (table_read_tag),
+    .read_mask           (table_read_mask),
+    .written_count       (table_written_count),
+    .retire_count        (retire_count),
+    .retired_total       (retired_total)
   );
 
   // Record ordered primitives
diff -ru a/rtl/ring_master.sv b/rtl/ring_master.sv
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -6,9 +6,11 @@
   input  logic        token_in_valid,
   input  logic [15:0] token_in_tag,
   input  logic [7:0]  token_in_mask,
+  input  logic        token_in_next_sole,
   output logic        token_out_valid,
   output logic [15:0] token_out_tag,
   output logic [7:0]  token_out_mask,
+  output logic        token_out_next_sole,
 
   output logic        read_enable,
   output logic [7:0]  read_ordinal,
@@ -43,6 +45,13 @@
   logic        retire_token;
   logic        retire_head;
   logic        load_head;
+  logic        head_single;
+  logic        head_sole;
+  logic        pair_back;
+  logic        pair_owned;
+  logic        pair_single;
+  logic        pair_sole;
+  logic        deferred_pop;
   logic        pop;
   logic        push;
   logic [1:0]  retired_now;
@@ -70,9 +79,21 @@
   assign retire_token = reload && busy;
   assign load_head    = reload && head_owned;
   assign retire_head  = head_empty && (reload || !busy);
-  assign retired_now  = {retire_token && retire_head, retire_token ^ retire_head};
 
-  assign pop  = load_head || retire_head;
+  // Retire a returning pair and load the entry behind it
+  assign pair_back  = reload && busy && token_in_next_sole;
+  assign pair_owned = (window_count >= 3'd2) && (window_mask[1] != 8'd0);
+
+  assign retired_now = pair_back ? 2'd2 : {retire_token && retire_head, retire_token ^ retire_head};
+
+  // Mark a pair when the same single owner holds the next entry
+  assign head_single = (window_mask[0] != 8'd0) && ((window_mask[0] & (window_mask[0] - 8'd1)) == 8'd0);
+  assign pair_single = (window_mask[1] != 8'd0) && ((window_mask[1] & (window_mask[1] - 8'd1)) == 8'd0);
+
+  assign head_sole = head_single && (window_count > 3'd1) && (window_mask[0] == window_mask[1]);
+  assign pair_sole = pair_single && (window_count > 3'd2) && (window_mask[1] == window_mask[2]);
+
+  assign pop  = load_head || retire_head || deferred_pop;
   assign push = read_pending;
 
   // Drive the ring register
@@ -81,6 +102,8 @@
       token_out_valid <= 1'b0;
     end else if (token_held) begin
       token_out_valid <= token_slot && token_in_valid;
+    end else if (pair_back) begin
+      token_out_valid <= pair_owned;
     end else begin
       token_out_valid <= load_head;
     end
@@ -88,11 +111,26 @@
 
   always_ff @(posedge clk) begin
     if (token_held) begin
-      token_out_tag  <= token_in_tag;
-      token_out_mask <= token_in_mask;
+      token_out_tag       <= token_in_tag;
+      token_out_mask      <= token_in_mask;
+      token_out_next_sole <= token_in_next_sole;
+    end else if (pair_back) begin
+      token_out_tag       <= window_tag[1];
+      token_out_mask      <= window_mask[1];
+      token_out_next_sole <= pair_owned && pair_sole;
+    end else begin
+      token_out_tag       <= window_tag[0];
+      token_out_mask      <= window_mask[0];
+      token_out_next_sole <= load_head && head_sole;
+    end
+  end
+
+  // Pop the loaded entry one cycle after a pair returns
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      deferred_pop <= 1'b0;
     end else begin
-      token_out_tag  <= window_tag[0];
-      token_out_mask <= window_mask[0];
+      deferred_pop <= pair_back && pair_owned;
     end
   end
 
@@ -101,7 +139,7 @@
     if (rst) begin
       busy <= 1'b0;
     end else if (token_slot) begin
-      busy <= token_held || head_owned;
+      busy <= token_held || (pair_back ? pair_owned : head_owned);
     end
   end
 
diff -ru a/rtl/slice.sv b/rtl/slice.sv
--- a/rtl/slice.sv
+++ b/rtl/slice.sv
@@ -26,9 +26,11 @@
   input  logic         token_in_valid,
   input  logic [15:0]  token_in_tag,
   input  logic [7:0]   token_in_mask,
+  input  logic         token_in_next_sole,
   output logic         token_out_valid,
   output logic [15:0]  token_out_tag,
   output logic [7:0]   token_out_mask,
+  output logic         token_out_next_sole,
   output logic         release_valid,
   output logic [31:0]  release_data,
   output logic         release_busy,
@@ -167,18 +169,22 @@
   hop_station #(
     .STATION (ENGINE)
   ) u_station (
-    .clk             (clk),
-    .rst             (rst),
-    .token_in_valid  (token_in_valid),
-    .token_in_tag    (token_in_tag),
-    .token_in_mask   (token_in_mask),
-    .token_out_valid (token_out_valid),
-    .token_out_tag   (token_out_tag),
-    .token_out_mask  (token_out_mask),
-    .head_valid      (head_valid),
-    .head_tag        (head_data[47:32]),
-    .release_head    (station_release),
-    .tag_error       (station_tag_error)
+    .clk                 (clk),
+    .rst                 (rst),
+    .token_in_valid      (token_in_valid),
+    .token_in_tag        (token_in_tag),
+    .token_in_mask       (token_in_mask),
+    .token_in_next_sole  (token_in_next_sole),
+    .token_out_valid     (token_out_valid),
+    .token_out_tag       (token_out_tag),
+    .token_out_mask      (token_out_mask),
+    .token_out_next_sole (token_out_next_sole),
+    .head_valid          (head_valid),
+    .head_tag            (head_data[47:32]),
+    .second_valid        (second_valid),
+    .released_last       (release_pipe_valid),
+    .release_head        (station_release),
+    .tag_error           (station_tag_error)
   );
 
   always_ff @(posedge clk) begin
