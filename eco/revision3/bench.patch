diff -ru a/tb/primdist_model.sv b/tb/primdist_model.sv
--- a/tb/primdist_model.sv	2026-12-26 09:01:32.074830850 +0000
+++ b/tb/primdist_model.sv	2026-12-26 09:01:32.078002912 +0000
@@ -220,9 +220,9 @@
   assign e7_of_valid = offset_out_valid[7];
   assign e7_of_data = offset_out_data[7];
 
-  // Follow the base's rules in the runs that set RUN_RETIRE_OFF after every core
-  // reset, so that those runs compare the revision with the base. ID then reads
-  // revision 1, 0x018 is a free address, and no token carries a pair mark.
+  // Follow the base's rules in the runs that never clear RUN_RETIRE_OFF, so that
+  // those runs compare the revision with the base. ID then reads revision 1,
+  // 0x018 is a free address, and no token carries a pair mark.
   logic base_rules;
 
   initial base_rules = $test$plusargs("run_retire_off");
@@ -775,7 +775,7 @@
     automatic logic [9:0] word = ar_addr[11:2];
     register_value = '0;
     case (word) inside
-      10'h000: register_value = {16'h5044, base_rules ? 8'h01 : 8'h02, 8'(ORQ_DEPTH)};
+      10'h000: register_value = {16'h5044, base_rules ? 8'h01 : 8'h03, 8'(ORQ_DEPTH)};
       10'h001: register_value = {24'h0, enable};
       10'h002: register_value = {16'h0, almost_full, 6'h0, table_full, ordered_idle};
       10'h003: register_value = {24'h0, error_bits};
@@ -796,7 +796,7 @@
     phase_copy <= toggle;
     if (core_reset) begin
       enable <= 8'hFF;
-      run_retire_off <= 1'b0;
+      run_retire_off <= 1'b1;
       for (int r = 0; r < 8; r++) owner_row[r] <= owner_row_reset(r);
       error_bits <= '0;
       tag_error_flag <= '0;
diff -ru a/tb/primdist_tb.sv b/tb/primdist_tb.sv
--- a/tb/primdist_tb.sv	2026-12-26 09:01:32.074904187 +0000
+++ b/tb/primdist_tb.sv	2026-12-26 09:01:32.078079636 +0000
@@ -24,7 +24,7 @@
   localparam logic [11:0] ADDR_CONTROL = 12'h018;
   localparam logic [11:0] ADDR_OWNER_ROW = 12'h040;
   localparam logic [11:0] ADDR_COUNTER = 12'h080;
-  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h02, 8'(ORQ_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h03, 8'(ORQ_DEPTH)};
   localparam logic [31:0] BASE_ID_VALUE = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};
   localparam real WATCHDOG_NS = 150000.0;
 
@@ -265,7 +265,6 @@
   } control_step_t;
 
   bit            retire_off_run;
-  bit            control_due;
   control_step_t control_steps [$];
   int            id_reads_excepted;
   int            control_reads_excepted;
@@ -643,7 +642,6 @@
     core_release = NEVER;
     first_take_after_reset = -1;
     control_steps.delete();
-    control_due = retire_off_run;
   endfunction
 
   function automatic void abort_axi();
@@ -753,8 +751,7 @@
       pa_next = make_descriptor(next_is_ordered());
       pa_pending = 1'b1;
     end
-    // Hold an ordered primitive back until CONTROL is written after the reset
-    pa_valid = pa_pending && !(control_due && pa_next[111]);
+    pa_valid = pa_pending;
     if (pa_pending) pa_desc = pa_next;
 
     for (int n = 0; n < ENGINES; n++) begin
@@ -899,8 +896,9 @@
                                 value: wr_data[0]});
   endfunction
 
+  // Start from the reset value 1
   function automatic bit control_in_cycle(longint at);
-    bit value = 1'b0;
+    bit value = 1'b1;
     foreach (control_steps[i]) if (control_steps[i].from <= at) value = control_steps[i].value;
     return value;
   endfunction
@@ -1339,26 +1337,37 @@
       skew[n] = extremes ? ((n % 2 == 0) ? -8 : 8) : below(17) - 8;
   endfunction
 
-  // In a run that writes CONTROL after every core reset, wait for a reset that
-  // is only scheduled as well, so that the write follows it
+  // Read CONTROL from the first AXI edge after a core reset, and ID behind it
+  //
+  // The read is offered from the second AXI edge after the reset's fall, when
+  // the readies have followed the reset, or from the next cycle when that edge
+  // has passed, so that a reset only scheduled is waited for as well. It must be
+  // taken at the first AXI edge unless an earlier read held the port.
   task automatic wait_released();
-    while (cycle <= core_fall_at || cycle <= axi_fall_at) tick();
-    while (cycle < core_release + 40 || cycle < axi_release + 8 ||
-           (retire_off_run && cycle <= core_rise_at)) tick();
-    if (control_due) rewrite_control();
+    longint offered, lag_end;
+    foreground++;
+    wait_read_idle();
+    lag_end = next_axi_edge(core_fall_at) + 2;
+    offered = cycle + 1 > lag_end ? cycle + 1 : lag_end;
+    start_read(ADDR_CONTROL, offered);
+    wait_read_idle();
+    if (offered < first_axi_transfer())
+      check_edge("CONTROL read after the core reset", rd_ar_edge, first_axi_transfer());
+    if (rd_lost || rd_resp != OKAY || rd_data !== 32'(control_in_cycle(rd_ar_edge)))
+      fail($sformatf("CONTROL reads %0h (%0d) at edge %0d after the core reset, expected %0h",
+                     rd_data, rd_resp, rd_ar_edge, control_in_cycle(rd_ar_edge)));
+    expect_register(ADDR_ID, ID_VALUE, "ID after the core reset");
+    foreground--;
+    while (cycle < core_release + 40 || cycle < axi_release + 8) tick();
   endtask
 
-  // Turn run retirement off again after a core reset
-  task automatic rewrite_control();
-    logic [1:0] resp;
-    logic [31:0] data;
-    axi_write(ADDR_CONTROL, 32'h1, resp);
-    if (wr_lost || resp != OKAY)
-      fail($sformatf("CONTROL write after the core reset answered %0d", resp));
-    control_due = 1'b0;
-    read_register(ADDR_CONTROL, data);
-    if (data !== 32'h1) fail($sformatf("CONTROL reads %0h after writing 1", data));
-    note("RUN_RETIRE_OFF set after the core reset");
+  // Turn run retirement on, except in a run compared with the base
+  task automatic clear_retire_off();
+    if (retire_off_run) return;
+    claim_axi();
+    write_register(ADDR_CONTROL, 32'h0);
+    release_axi();
+    note("RUN_RETIRE_OFF cleared");
   endtask
 
   // Drive both resets high and then low before the first clock edge, so that the
@@ -1578,6 +1587,7 @@
     engines_full_rate();
     box_engine = 5;
     note($sformatf("every ordered primitive owned by engine %0d alone", box_engine));
+    clear_retire_off();
     traffic(ORDER_ALL, BOX_ONE_ENGINE, 100);
     measure_retirement("cycles_per_retired", 8'(1 << box_engine));
     drain("single_owner one engine");
@@ -1590,6 +1600,34 @@
     empty_run_before_pair(2, 6);
   endtask
 
+  // Reset the core domain under the single-owner stream
+  //
+  // The stream runs through each reset, so an ordered primitive waits at the
+  // intake when the reset is released and is taken at once. RUN_RETIRE_OFF is 1
+  // from every reset on, so the stream retires one ordinal per rotation until 0
+  // is written, and the next reset sets the bit again.
+  task automatic test_reset_single_owner();
+    for (int i = 0; i < 3; i++) begin
+      engines_full_rate();
+      box_engine = 2 * i + 1;
+      traffic(ORDER_ALL, BOX_ONE_ENGINE, 100);
+      run_cycles(200);
+      random_skews(i != 1);
+      core_reset(cycle + 1 + i, 4 + 3 * i);
+      note($sformatf("core reset from cycle %0d under the stream of engine %0d", core_fall_at,
+                     box_engine));
+      wait_released();
+      check_edge("first primitive after the reset", first_take_after_reset, core_release + 2);
+      if (primitives[0].ordinal != 0) fail("first primitive after the reset is not ordered");
+      measure_retirement("cycles_per_retired_reset", 8'(1 << box_engine));
+      if (!retire_off_run) begin
+        clear_retire_off();
+        measure_retirement("cycles_per_retired_cleared", 8'(1 << box_engine));
+      end
+    end
+    drain("reset_single_owner");
+  endtask
+
   task automatic wait_for_retired(int j);
     int waited = 0;
     while (api_next <= j) begin
@@ -1731,6 +1769,7 @@
 
   // Let the owner hold only the head of a pair
   task automatic test_eco_hold_second();
+    clear_retire_off();
     note("second request in time, one cycle late, and two rotations late");
     late_second(-3, 6);
     late_second(-2, 6);
@@ -1761,6 +1800,7 @@
     request_t stray;
     logic [31:0] retired_before, retired_after, status;
 
+    clear_retire_off();
     queue_pair(1, owner, 5, k);
     directed.push_back(engine_descriptor(0, 1'b1));
     stray = to_send[owner][1];
@@ -2008,20 +2048,29 @@
     if (retired_before != 32'(k + 1) || retired_after != retired_before)
       fail($sformatf("RETIRED %0d and then %0d with the stray request at the head, expected %0d",
                      retired_before, retired_after, k + 1));
+    write_register(ADDR_CONTROL, 32'h0);
     release_axi();
-    reset_between("a pair with RUN_RETIRE_OFF cleared by the reset");
-    while (cycle <= core_rise_at) tick();
-    wait_released();
+    reset_between("two ordinals of engine 5 with RUN_RETIRE_OFF set by the reset");
 
-    note("pair of engine 5 after the core reset");
+    note("two ordinals of engine 5 after the core reset, released one rotation apart");
     claim_axi();
-    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the core reset");
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");
     release_axi();
     queue_pair(1, 5, FOLLOW_NONE, k);
     t = slice_phase_edge(5, cycle + 10);
     request_at[5] = t - 8;
     hold_requests[5] = 1'b0;
-    drain("pair after the core reset");
+    drain("two ordinals after the core reset");
+    check_release(k, 5, t);
+    check_release(k + 1, 5, t + 9);
+
+    note("pair of engine 5 after a write of 0");
+    clear_retire_off();
+    queue_pair(1, 5, FOLLOW_NONE, k);
+    t = slice_phase_edge(5, cycle + 10);
+    request_at[5] = t - 8;
+    hold_requests[5] = 1'b0;
+    drain("pair after a write of 0");
     check_release(k, 5, t);
     check_release(k + 1, 5, t + 1);
 
@@ -2171,7 +2220,7 @@
     expect_register(ADDR_ERROR, 32'h0, "ERROR");
     expect_register(ADDR_RETIRED, 32'h0, "RETIRED");
     expect_register(ADDR_ACCEPTED, 32'h0, "ACCEPTED");
-    expect_register(ADDR_CONTROL, 32'(retire_off_run), "CONTROL");
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL");
     for (int r = 0; r < 8; r++)
       expect_register(ADDR_OWNER_ROW + 12'(4 * r), {8'h00, default_owner_row(r)}, "OWNER_ROW");
     for (int i = 0; i < 32; i++) expect_register(ADDR_COUNTER + 12'(4 * i), 32'h0, "COUNTER");
@@ -2364,7 +2413,7 @@
     engines_full_rate();
     claim_axi();
     note("CONTROL writes");
-    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the reset");
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after the reset");
     write_register(ADDR_CONTROL, 32'h1);
     expect_register(ADDR_CONTROL, 32'h1, "CONTROL after writing 1");
     write_register(ADDR_CONTROL, 32'h0);
@@ -2391,38 +2440,38 @@
     end
     expect_register(ADDR_CONTROL, 32'h0, "CONTROL after partial writes of 1");
 
-    note("AXI reset with RUN_RETIRE_OFF set");
-    write_register(ADDR_CONTROL, 32'h1);
+    note("AXI reset with RUN_RETIRE_OFF clear");
+    write_register(ADDR_CONTROL, 32'h0);
     axi_reset(cycle + 2, 4);
     while (cycle <= axi_rise_at || cycle < axi_release + 8) tick();
-    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after an AXI reset");
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after an AXI reset");
 
-    note("CONTROL write of 1 stepped just before an AXI reset");
-    write_register(ADDR_CONTROL, 32'h0);
+    note("CONTROL write of 0 stepped just before an AXI reset");
+    write_register(ADDR_CONTROL, 32'h1);
     edge_a = axi_edge_from(cycle + 6);
-    start_write(ADDR_CONTROL, 32'h1, 4'hF, edge_a - 1, edge_a - 1);
+    start_write(ADDR_CONTROL, 32'h0, 4'hF, edge_a - 1, edge_a - 1);
     axi_reset(edge_a + 1, 4);
     while (cycle <= axi_rise_at || cycle < axi_release + 8) tick();
     if (!wr_lost) fail("CONTROL write in progress survived the AXI reset");
-    expect_register(ADDR_CONTROL, 32'h1, "CONTROL written just before the AXI reset");
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL written just before the AXI reset");
 
-    note("core reset with RUN_RETIRE_OFF set");
+    note("core reset with RUN_RETIRE_OFF clear");
     random_skews(1'b0);
     core_reset(cycle + 1, 4);
     while (cycle <= core_rise_at) tick();
     wait_released();
-    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after a core reset");
 
-    note("CONTROL write of 1 stepped in a core reset");
+    note("CONTROL write of 0 stepped in a core reset");
     edge_a = axi_edge_from(cycle + 6);
-    start_write(ADDR_CONTROL, 32'h1, 4'hF, edge_a - 1, edge_a - 1);
+    start_write(ADDR_CONTROL, 32'h0, 4'hF, edge_a - 1, edge_a - 1);
     core_reset(edge_a, 4);
     wait_write_idle();
     check_edge("CONTROL write before the core reset", wr_aw_edge, edge_a);
     if (wr_resp != SLVERR) fail("CONTROL write stepped in a core reset not answered SLVERR");
     while (cycle <= core_rise_at) tick();
     wait_released();
-    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a write stepped in a core reset");
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after a write stepped in a core reset");
     release_axi();
   endtask
 
@@ -2510,7 +2559,7 @@
     end
     valid_from = cycle + 1 > lag_end ? cycle + 1 : lag_end;
     start_write(ADDR_COUNTER + 12'(4 * index), value, 4'hF, valid_from, valid_from);
-    start_read(ADDR_ENABLE, valid_from);
+    start_read(ADDR_CONTROL, valid_from);
     wr_shadow = 1'b0;
     while (core_release == NEVER || axi_release == NEVER) tick();
     wanted = first_axi_transfer();
@@ -2523,14 +2572,13 @@
     check_edge("first AXI write after the reset", wr_aw_edge, wanted);
     check_edge("first AXI read after the reset", rd_ar_edge, wanted);
     if (wr_resp != OKAY) fail("first write after the reset answered SLVERR");
-    if (rd_resp != OKAY || rd_data !== {24'h0, shadow_enable})
-      fail($sformatf("first read after the reset returned %0h (%0d)", rd_data, rd_resp));
-    if (check_core && control_due && pa_pending && pa_next[111] && first_take_after_reset < 0)
-      note("first primitive after the reset is ordered and waits for the CONTROL write");
-    else if (check_core)
+    if (rd_resp != OKAY || rd_data !== 32'(control_in_cycle(wanted)))
+      fail($sformatf("first read of CONTROL after the reset returned %0h (%0d)", rd_data,
+                     rd_resp));
+    if (check_core)
       check_edge("first primitive after the reset", first_take_after_reset, core_release + 2);
     expect_register(ADDR_COUNTER + 12'(4 * index), value, "counter written just after the reset");
-    if (control_due) rewrite_control();
+    expect_register(ADDR_ID, ID_VALUE, "ID after the reset");
   endtask
 
   function automatic void reset_traffic();
@@ -2888,6 +2936,7 @@
       "stalls":       test_stalls();
       "all_ordered":  test_all_ordered();
       "single_owner": test_single_owner();
+      "reset_single_owner": test_reset_single_owner();
       "collision":    test_collision();
       "registers": begin
         test_registers();
@@ -2956,7 +3005,7 @@
         clear_bench();
         seed_random(seed_given);
         note($sformatf("seed %0d, core_clk period %0.5f ns%s", seed, period_ns,
-                       retire_off_run ? ", RUN_RETIRE_OFF set after every core reset" : ""));
+                       retire_off_run ? ", RUN_RETIRE_OFF never cleared" : ""));
         initial_reset();
       end else begin
         restart_run();
