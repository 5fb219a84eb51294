diff -ru a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -47,7 +47,7 @@
 
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_ENABLE = 10'h001;
@@ -191,7 +191,7 @@
     if (core_rst) begin
       enable <= 8'hFF;
       error <= 8'd0;
-      run_retire_off <= 1'b0;
+      run_retire_off <= 1'b1;
       for (int r = 0; r < 8; r++) begin
         for (int c = 0; c < 8; c++) begin
           owner_row[r][3*c +: 3] <= 3'((c + 3 * r) % 8);
