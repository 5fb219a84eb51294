--- a/tb/primdist_model.sv
+++ b/tb/primdist_model.sv
@@ -219,6 +219,14 @@
   assign e7_rq_credit = rq_credit_q[7] && core_sync;
   assign e7_of_valid = offset_out_valid[7];
   assign e7_of_data = offset_out_data[7];
+
+  // Follow the base's rules in the runs that set RUN_RETIRE_OFF after every core
+  // reset, so that those runs compare the revision with the base. ID then reads
+  // revision 1, 0x018 is a free address, and no token carries a pair mark.
+  logic base_rules;
+
+  initial base_rules = $test$plusargs("run_retire_off");
+
   // Synchronize both resets
   logic core_sync_first, core_sync;
   logic axi_sync_first, axi_sync;
@@ -244,6 +252,7 @@
 
   // Hold the register storage
   logic [7:0]  enable;
+  logic        run_retire_off;
   logic [23:0] owner_row [8];
   logic [7:0]  error_bits;
   logic [7:0]  tag_error_flag;
@@ -526,7 +535,7 @@
                      queue[n][0][47:32] == incoming[n].tag;
       // Release the entry behind a matched head one cycle later, without a tag
       // check, while the station's own register still holds the pair bit.
-      second_now[n] = release_valid[n] && station[n].next_sole;
+      second_now[n] = !base_rules && release_valid[n] && station[n].next_sole;
       release_now[n] = match_now[n] || second_now[n];
       tag_error_now[n] = incoming[n].valid && incoming[n].mask[n] && queue_count[n] != 0 &&
                          queue[n][0][47:32] != incoming[n].tag;
@@ -593,6 +602,9 @@
     automatic logic head_ready = window_count != 0;
     automatic logic head_owned = head_ready && window[0].mask != 0;
     automatic logic behind_owned = window_count >= 2 && window[1].mask != 0;
+    // Gate the mark of every token sent, loaded or passed, with the bit as it
+    // stood after the last edge
+    automatic logic mark_allowed = !base_rules && !run_retire_off;
 
     master_next = '0;
     busy_next = busy;
@@ -604,7 +616,8 @@
     if (phase == 4'd8) begin
       if (busy && arriving.mask != 0) begin
         master_next = arriving;
-      end else if (busy && arriving.next_sole) begin
+        master_next.next_sole = arriving.next_sole && mark_allowed;
+      end else if (!base_rules && busy && arriving.next_sole) begin
         // Retire a returning pair. Its second entry is the window head; load the
         // entry behind it and pop that one at the next edge.
         pair_back = 1'b1;
@@ -613,7 +626,7 @@
         busy_next = behind_owned;
         if (behind_owned) begin
           master_next = '{valid: 1'b1, tag: window[1].tag, mask: window[1].mask,
-                          next_sole: sole_pair(1)};
+                          next_sole: sole_pair(1) && mark_allowed};
           deferred_next = 1'b1;
         end
       end else begin
@@ -621,7 +634,7 @@
         busy_next = 1'b0;
         if (head_owned) begin
           master_next = '{valid: 1'b1, tag: window[0].tag, mask: window[0].mask,
-                          next_sole: sole_pair(0)};
+                          next_sole: sole_pair(0) && mark_allowed};
           window_pop = 1'b1;
           busy_next = 1'b1;
         end else if (head_ready) begin
@@ -762,12 +775,13 @@
     automatic logic [9:0] word = ar_addr[11:2];
     register_value = '0;
     case (word) inside
-      10'h000: register_value = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};
+      10'h000: register_value = {16'h5044, base_rules ? 8'h01 : 8'h02, 8'(ORQ_DEPTH)};
       10'h001: register_value = {24'h0, enable};
       10'h002: register_value = {16'h0, almost_full, 6'h0, table_full, ordered_idle};
       10'h003: register_value = {24'h0, error_bits};
       10'h004: register_value = retired;
       10'h005: register_value = accepted;
+      10'h006: if (!base_rules) register_value = {31'h0, run_retire_off};
       [10'h010:10'h017]: register_value = {8'h00, owner_row[word[2:0]]};
       [10'h020:10'h03F]: register_value = counters[word[4:0]];
       default: register_value = '0;
@@ -782,6 +796,7 @@
     phase_copy <= toggle;
     if (core_reset) begin
       enable <= 8'hFF;
+      run_retire_off <= 1'b0;
       for (int r = 0; r < 8; r++) owner_row[r] <= owner_row_reset(r);
       error_bits <= '0;
       tag_error_flag <= '0;
@@ -800,6 +815,7 @@
           case (write_word) inside
             10'h001: enable <= w_data[7:0];
             10'h003: errors_kept = error_bits & ~w_data[7:0];
+            10'h006: if (!base_rules) run_retire_off <= w_data[0];
             [10'h010:10'h017]: owner_row[write_word[2:0]] <= w_data[23:0];
             [10'h020:10'h03F]: begin
               counter_write_valid <= 1'b1;
--- a/tb/primdist_tb.sv
+++ b/tb/primdist_tb.sv
@@ -21,9 +21,12 @@
   localparam logic [11:0] ADDR_ERROR = 12'h00C;
   localparam logic [11:0] ADDR_RETIRED = 12'h010;
   localparam logic [11:0] ADDR_ACCEPTED = 12'h014;
+  localparam logic [11:0] ADDR_CONTROL = 12'h018;
   localparam logic [11:0] ADDR_OWNER_ROW = 12'h040;
   localparam logic [11:0] ADDR_COUNTER = 12'h080;
-  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h02, 8'(ORQ_DEPTH)};
+  localparam logic [31:0] BASE_ID_VALUE = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};
+  localparam real WATCHDOG_NS = 150000.0;
 
   localparam int BOX_MIXED = 0;
   localparam int BOX_SINGLE_TILE = 1;
@@ -106,7 +109,10 @@
 
   // Control the run
   string test_name;
+  string tests [$];
   int    seed;
+  int    seed_given;
+  real   test_started;
   int    errors;
   bit    judging;
   bit    reset_checks;
@@ -252,6 +258,20 @@
   bit          background_axi;
   int          foreground;
 
+  // Track RUN_RETIRE_OFF as written since the last core reset
+  typedef struct {
+    longint from;
+    bit     value;
+  } control_step_t;
+
+  bit            retire_off_run;
+  bit            control_due;
+  control_step_t control_steps [$];
+  int            id_reads_excepted;
+  int            control_reads_excepted;
+  int            pair_releases;
+  longint        excepted_read_edge;
+
   // Collect the figures
   bit     measuring;
   longint window_from, window_to, window_takes;
@@ -622,6 +642,8 @@
     end
     core_release = NEVER;
     first_take_after_reset = -1;
+    control_steps.delete();
+    control_due = retire_off_run;
   endfunction
 
   function automatic void abort_axi();
@@ -683,11 +705,31 @@
     if (dut_bvalid && model_bvalid) compare("s_axi_bresp", -1, 64'(dut_bresp), 64'(model_bresp));
     compare("s_axi_rvalid", -1, 64'(dut_rvalid), 64'(model_rvalid));
     if (dut_rvalid && model_rvalid) begin
-      compare("s_axi_rdata", -1, 64'(dut_rdata), 64'(model_rdata));
+      if (!revision_read()) compare("s_axi_rdata", -1, 64'(dut_rdata), 64'(model_rdata));
       compare("s_axi_rresp", -1, 64'(dut_rresp), 64'(model_rresp));
     end
   endfunction
 
+  // Accept the revision's ID and CONTROL where the base model reads its own
+  //
+  // Only a run that compares with the base takes this, and only for the exact
+  // values of the two revisions, so any other difference still fails.
+  function automatic bit revision_read();
+    logic [9:0] word = rd_addr[11:2];
+    bit excepted = 1'b0;
+    if (!retire_off_run || dut_rdata === model_rdata) return 1'b0;
+    if (word == ADDR_ID[11:2] && dut_rdata === ID_VALUE && model_rdata === BASE_ID_VALUE) begin
+      excepted = 1'b1;
+      if (rd_ar_edge != excepted_read_edge) id_reads_excepted++;
+    end
+    if (word == ADDR_CONTROL[11:2] && dut_rdata === 32'h1 && model_rdata === 32'h0) begin
+      excepted = 1'b1;
+      if (rd_ar_edge != excepted_read_edge) control_reads_excepted++;
+    end
+    if (excepted) excepted_read_edge = rd_ar_edge;
+    return excepted;
+  endfunction
+
   // Keep every port quiet in reset
   function automatic void check_reset_quiet();
     bit core_quiet = !core_rst_n || cycle <= core_release;
@@ -711,7 +753,8 @@
       pa_next = make_descriptor(next_is_ordered());
       pa_pending = 1'b1;
     end
-    pa_valid = pa_pending;
+    // Hold an ordered primitive back until CONTROL is written after the reset
+    pa_valid = pa_pending && !(control_due && pa_next[111]);
     if (pa_pending) pa_desc = pa_next;
 
     for (int n = 0; n < ENGINES; n++) begin
@@ -850,6 +893,16 @@
     wr_resp_cycle = cycle;
     if (wr_shadow && dut_bresp == OKAY && wr_addr >= ADDR_COUNTER && wr_addr < 12'h100)
       counter_writes.push_back('{apply: cycle, index: int'(wr_addr[6:2]), value: wr_data});
+    // Take the bit's new value from the edge after the write executed
+    if (dut_bresp == OKAY && wr_strb == 4'hF && wr_addr[11:2] == ADDR_CONTROL[11:2])
+      control_steps.push_back('{from: (wr_aw_edge > wr_w_edge ? wr_aw_edge : wr_w_edge) + 1,
+                                value: wr_data[0]});
+  endfunction
+
+  function automatic bit control_in_cycle(longint at);
+    bit value = 1'b0;
+    foreach (control_steps[i]) if (control_steps[i].from <= at) value = control_steps[i].value;
+    return value;
   endfunction
 
   // Take a work item
@@ -1002,6 +1055,14 @@
       default: ;
     endcase
 
+    // The master sent this visit's token at edge released-2-n, with the mark
+    // gated by the bit as it stood in the cycle before.
+    if (second_release(j, n, released)) pair_releases++;
+    if (second_release(j, n, released) && control_in_cycle(released - 3 - n))
+      fail($sformatf("e%0d released ordinal %0d at edge %0d as the second of a pair %s %0d",
+                     n, j, released, "with RUN_RETIRE_OFF set at the send at edge",
+                     released - 2 - n));
+
     ordered[j].answered[n] = 1'b1;
     ordered[j].released[n] = released;
     ordered[j].last_release = released;
@@ -1278,9 +1339,26 @@
       skew[n] = extremes ? ((n % 2 == 0) ? -8 : 8) : below(17) - 8;
   endfunction
 
+  // In a run that writes CONTROL after every core reset, wait for a reset that
+  // is only scheduled as well, so that the write follows it
   task automatic wait_released();
     while (cycle <= core_fall_at || cycle <= axi_fall_at) tick();
-    while (cycle < core_release + 40 || cycle < axi_release + 8) tick();
+    while (cycle < core_release + 40 || cycle < axi_release + 8 ||
+           (retire_off_run && cycle <= core_rise_at)) tick();
+    if (control_due) rewrite_control();
+  endtask
+
+  // Turn run retirement off again after a core reset
+  task automatic rewrite_control();
+    logic [1:0] resp;
+    logic [31:0] data;
+    axi_write(ADDR_CONTROL, 32'h1, resp);
+    if (wr_lost || resp != OKAY)
+      fail($sformatf("CONTROL write after the core reset answered %0d", resp));
+    control_due = 1'b0;
+    read_register(ADDR_CONTROL, data);
+    if (data !== 32'h1) fail($sformatf("CONTROL reads %0h after writing 1", data));
+    note("RUN_RETIRE_OFF set after the core reset");
   endtask
 
   // Drive both resets high and then low before the first clock edge, so that the
@@ -1320,7 +1398,13 @@
   endtask
 
   function automatic void print_rate(string name, longint count, longint cycles);
-    $display("FIGURE %s %0d.%0d", name, count * 100 / cycles, (count * 1000 / cycles) % 10);
+    print_figure(name, $sformatf("%0d.%0d", count * 100 / cycles, (count * 1000 / cycles) % 10));
+  endfunction
+
+  // Print a figure of the run, or note it where the run holds several tests
+  function automatic void print_figure(string name, string value);
+    if (tests.size() > 1) note($sformatf("figure %s %s", name, value));
+    else $display("FIGURE %s %s", name, value);
   endfunction
 
   // Start the traffic
@@ -1334,7 +1418,7 @@
 
   function automatic void report_window_rotation();
     if (rotation_samples == 0) fail("no rotation sample in the window");
-    $display("FIGURE rotation_cycles %0d", rotation_max);
+    print_figure("rotation_cycles", $sformatf("%0d", rotation_max));
     note($sformatf("%0d rotation samples", rotation_samples));
   endfunction
 
@@ -1355,12 +1439,13 @@
     read_retired(retired_end, end_edge);
     note("measurement window closed");
 
-    $display("FIGURE window_from_ns %0d", int'(window_from * period_ns));
-    $display("FIGURE window_to_ns %0d", int'(window_to * period_ns));
-    $display("FIGURE broadcast_rate_pct %0d", window_takes * 100 / (window_to - window_from));
+    print_figure("window_from_ns", $sformatf("%0d", int'(window_from * period_ns)));
+    print_figure("window_to_ns", $sformatf("%0d", int'(window_to * period_ns)));
+    print_figure("broadcast_rate_pct",
+                 $sformatf("%0d", window_takes * 100 / (window_to - window_from)));
     report_window_rotation();
     if (visible_samples == 0) fail("no primitive found its port idle in the window");
-    $display("FIGURE visible_cycles %0d", visible_max);
+    print_figure("visible_cycles", $sformatf("%0d", visible_max));
     if (visible_max > 8) fail($sformatf("visible_cycles %0d over the limit of 8", visible_max));
     print_rate("retire_rate_pct", retired_end - retired_start, end_edge - start_edge);
     drain("workload");
@@ -1433,12 +1518,18 @@
       if (owners != 0 ? ordered[j].owners != owners : $countones(ordered[j].owners) != 1)
         fail($sformatf("ordinal %0d has owners %b", j, ordered[j].owners));
     span = visit_edge(last) - visit_edge(first);
-    $display("FIGURE %s %0d.%0d", figure, span / count, (span * 10 / count) % 10);
-    // Bound one owner's stream at 6 cycles per ordinal, about 4.5 with every pair retired
-    if (owners != 0 && span * 10 > 60 * count)
-      fail($sformatf("%s %0d.%0d above 6.0", figure, span / count, (span * 10 / count) % 10));
-    if (span > 9 * count)
-      fail($sformatf("%s: %0d cycles for %0d retirements, over 9 each", figure, span, count));
+    print_figure(figure, $sformatf("%0d.%0d", span / count, (span * 10 / count) % 10));
+    if (control_in_cycle(cycle)) begin
+      if (span != 9 * count)
+        fail($sformatf("%s: %0d cycles for %0d retirements with RUN_RETIRE_OFF set, %s", figure,
+                       span, count, "expected 9 each"));
+    end else begin
+      // Bound one owner's stream at 6 cycles per ordinal, about 4.5 with every pair retired
+      if (owners != 0 && span * 10 > 60 * count)
+        fail($sformatf("%s %0d.%0d above 6.0", figure, span / count, (span * 10 / count) % 10));
+      if (span > 9 * count)
+        fail($sformatf("%s: %0d cycles for %0d retirements, over 9 each", figure, span, count));
+    end
   endtask
 
   // Retire nine empty-mask entries between two token slots
@@ -1449,7 +1540,8 @@
   // the master retires h and the first empty entry at L+9 and one empty entry
   // at each of the next eight edges, so the owner's first ordinal is the head
   // at the slot of L+18 and its release follows at L+19+owner. A window of four
-  // then also holds the second one, which is released on the same rotation.
+  // then also holds the second one, which is released on the same rotation
+  // unless RUN_RETIRE_OFF is set.
   task automatic empty_run_before_pair(int holder, int owner);
     int held;
     longint load_edge;
@@ -1472,7 +1564,7 @@
     for (int j = held + 1; j <= held + 9; j++)
       if (ordered[j].owners != 0) fail($sformatf("ordinal %0d has owners %b", j, ordered[j].owners));
     check_release(held + 10, owner, load_edge + 19 + owner);
-    check_release(held + 11, owner, load_edge + 20 + owner);
+    check_release(held + 11, owner, load_edge + (control_in_cycle(cycle) ? 28 : 20) + owner);
   endtask
 
   function automatic void check_release(int j, int n, longint wanted);
@@ -1719,6 +1811,255 @@
     drain("stray second after the reset");
   endtask
 
+  // Find the next edge at which the master sends the token
+  function automatic longint master_edge(longint earliest);
+    return slice_phase_edge(0, earliest + 1) - 1;
+  endfunction
+
+  // Read a register at one edge
+  task automatic read_at(logic [11:0] addr, longint read_edge, output logic [31:0] data);
+    wait_read_idle();
+    if (cycle + 1 > read_edge - 1)
+      fail($sformatf("read of %0h for edge %0d started too late", addr, read_edge));
+    start_read(addr, read_edge - 1);
+    wait_read_idle();
+    check_edge($sformatf("read of %0h", addr), rd_ar_edge, read_edge);
+    if (rd_resp != OKAY) fail($sformatf("read of %0h answered %0d", addr, rd_resp));
+    data = rd_data;
+  endtask
+
+  task automatic expect_at(logic [11:0] addr, longint read_edge, logic [31:0] value, string what);
+    logic [31:0] data;
+    read_at(addr, read_edge, data);
+    if (data !== value)
+      fail($sformatf("%s: register %0h reads %0h at edge %0d, expected %0h", what, addr, data,
+                     read_edge, value));
+  endtask
+
+  // Write CONTROL while the master sends the token of ordinal k
+  //
+  // Engine 1 holds ordinal k-1 until its release lets the master load k at the
+  // chosen edge, and the owner holds k and the ordinals behind it. The master
+  // sends k's token at edge A+offset, A being the edge at which the write
+  // executes. That send is the load, or with passed set a pass after one
+  // rotation in which the owner had nothing queued. The owner's requests reach
+  // its queue just before the visit after the send, with a stray request second
+  // when asked for. CONTROL is read at A, where it still holds the old value,
+  // or at A+2. The AXI port stays claimed for the caller's reads.
+  task automatic control_case(string label, bit value, int offset, bit passed, int owner,
+                              int ordinals, bit stray, int read_offset, output int k,
+                              output longint a_edge);
+    int blocker = 1;
+    longint send_edge, load_edge;
+    request_t wrong;
+
+    note(label);
+    source_on = 1'b0;
+    engines_full_rate();
+    claim_axi();
+    write_register(ADDR_CONTROL, 32'(!value));
+    hold_requests[blocker] = 1'b1;
+    hold_requests[owner] = 1'b1;
+    k = ordered.size() + 1;
+    directed.push_back(engine_descriptor(blocker, 1'b1));
+    repeat (ordinals) directed.push_back(engine_descriptor(owner, 1'b1));
+    wait_for_requests(owner, ordinals);
+    wait_for_requests(blocker, 1);
+
+    // Release the blocker's request one rotation ahead of the load of k
+    send_edge = master_edge(cycle + 40);
+    while (!is_axi_edge(send_edge - offset)) send_edge = master_edge(send_edge + 1);
+    a_edge = send_edge - offset;
+    load_edge = passed ? send_edge - 9 : send_edge;
+    request_at[blocker] = load_edge - 16 + blocker;
+    hold_requests[blocker] = 1'b0;
+
+    // Queue the owner's requests for the visit after the send
+    if (stray) begin
+      wrong = to_send[owner][1];
+      wrong.tag = wrong.tag ^ 16'h8000;
+      wrong.bad = 1'b1;
+      to_send[owner].insert(1, wrong);
+    end
+    request_at[owner] = send_edge + owner - 7;
+    hold_requests[owner] = 1'b0;
+    note($sformatf("ordinal %0d %s at edge %0d, CONTROL written with %0d at edge %0d", k,
+                   passed ? "passed" : "loaded", send_edge, value, a_edge));
+
+    // Write CONTROL at A, and read it at A or A+2
+    start_write(ADDR_CONTROL, 32'(value), 4'hF, a_edge - 1, a_edge - 1);
+    start_read(ADDR_CONTROL, a_edge + read_offset - 1);
+    wait_write_idle();
+    wait_read_idle();
+    check_edge("CONTROL write address", wr_aw_edge, a_edge);
+    check_edge("CONTROL write data", wr_w_edge, a_edge);
+    check_edge("CONTROL read", rd_ar_edge, a_edge + read_offset);
+    if (wr_resp != OKAY) fail($sformatf("CONTROL write answered %0d", wr_resp));
+    if (rd_data !== 32'(read_offset == 0 ? !value : value))
+      fail($sformatf("CONTROL read at edge A+%0d returned %0h after a write of %0d", read_offset,
+                     rd_data, value));
+  endtask
+
+  // Write CONTROL at random edges while traffic runs
+  task automatic toggle_control(int writes);
+    logic [1:0] resp;
+    bit value = control_in_cycle(cycle);
+    repeat (writes) begin
+      run_cycles(20 + below(160));
+      value = !value;
+      claim_axi();
+      axi_write(ADDR_CONTROL, {31'(random32()), value}, resp, 4'hF, below(3), below(3));
+      if (resp != OKAY) fail($sformatf("CONTROL write answered %0d", resp));
+      release_axi();
+    end
+  endtask
+
+  // Set and clear RUN_RETIRE_OFF in mid-stream
+  task automatic test_control_midstream();
+    int k;
+    longint a, t, enable_edge;
+    logic [31:0] data, retired_before, retired_after;
+
+    control_case("write of 1 at A, pair of engine 7 loaded at A+1", 1'b1, 1, 1'b0, 7, 4, 1'b0, 0,
+                 k, a);
+    expect_at(ADDR_RETIRED, a + 6, 32'(k), "RETIRED before the pair comes back");
+    expect_at(ADDR_RETIRED, a + 12, 32'(k + 2), "RETIRED after the pair marked at A+1");
+    release_axi();
+    drain("pair marked at A+1");
+    check_release(k, 7, a + 9);
+    check_release(k + 1, 7, a + 10);
+    check_release(k + 2, 7, a + 18);
+    check_release(k + 3, 7, a + 27);
+
+    control_case("write of 1 at A, ordinal of engine 3 loaded at A+2", 1'b1, 2, 1'b0, 3, 2, 1'b0, 2,
+                 k, a);
+    release_axi();
+    drain("load at A+2 after a write of 1");
+    check_release(k, 3, a + 6);
+    check_release(k + 1, 3, a + 15);
+
+    control_case("write of 1 at A, marked token of engine 7 passed at A+1", 1'b1, 1, 1'b1, 7, 2,
+                 1'b0, 0, k, a);
+    release_axi();
+    drain("pass at A+1 after a write of 1");
+    check_release(k, 7, a + 9);
+    check_release(k + 1, 7, a + 10);
+
+    control_case("write of 1 at A between the two releases of a pair of engine 7", 1'b1, -7, 1'b0,
+                 7, 4, 1'b0, 2, k, a);
+    release_axi();
+    drain("write between the releases of a pair");
+    check_release(k, 7, a + 1);
+    check_release(k + 1, 7, a + 2);
+    check_release(k + 2, 7, a + 10);
+    check_release(k + 3, 7, a + 19);
+
+    control_case("write of 1 at A, pair of engine 7 loaded at A+1, engine 7 disabled in the window",
+                 1'b1, 1, 1'b0, 7, 2, 1'b0, 0, k, a);
+    write_register(ADDR_ENABLE, 32'h7F);
+    enable_edge = (wr_aw_edge > wr_w_edge ? wr_aw_edge : wr_w_edge) + 1;
+    if (enable_edge > a + 10)
+      fail($sformatf("ENABLE written at edge %0d, after A+10", enable_edge));
+    note($sformatf("engine 7 disabled at edge A+%0d", enable_edge - a));
+    release_axi();
+    drain("engine 7 disabled between the write and the pair");
+    check_release(k, 7, a + 9);
+    check_release(k + 1, 7, a + 10);
+    claim_axi();
+    write_register(ADDR_ENABLE, 32'hFF);
+    release_axi();
+
+    control_case("write of 0 at A, ordinal of engine 3 loaded at A+1", 1'b0, 1, 1'b0, 3, 2, 1'b0, 2,
+                 k, a);
+    release_axi();
+    drain("load at A+1 after a write of 0");
+    check_release(k, 3, a + 5);
+    check_release(k + 1, 3, a + 14);
+
+    control_case("write of 0 at A, pair of engine 7 loaded at A+2", 1'b0, 2, 1'b0, 7, 2, 1'b0, 0,
+                 k, a);
+    release_axi();
+    drain("load at A+2 after a write of 0");
+    check_release(k, 7, a + 10);
+    check_release(k + 1, 7, a + 11);
+
+    control_case("write of 0 at A, unmarked token of engine 3 passed at A+2", 1'b0, 2, 1'b1, 3, 2,
+                 1'b0, 2, k, a);
+    release_axi();
+    drain("pass at A+2 after a write of 0");
+    check_release(k, 3, a + 6);
+    check_release(k + 1, 3, a + 15);
+
+    // The passed token loses its mark, so engine 3 releases k alone after the
+    // tag check and the token of k+1 then finds the stray request at the head.
+    control_case("write of 1 at A, marked token of engine 3 passed at A+2, stray request second",
+                 1'b1, 2, 1'b1, 3, 2, 1'b1, 2, k, a);
+    expect_at(ADDR_ERROR, a + 10, 32'h0, "ERROR before the token of k+1 reaches engine 3");
+    expect_at(ADDR_ERROR, a + 16, 32'h08, "ERROR once the token of k+1 finds the stray request");
+    run_cycles(40);
+    check_release(k, 3, a + 6);
+    if (ordered[k + 1].answered != 0)
+      fail($sformatf("ordinal %0d released past the stray request", k + 1));
+    read_register(ADDR_STATUS, data);
+    if (data[0]) fail("ORDERED_IDLE set while retirement is blocked");
+    read_register(ADDR_RETIRED, retired_before);
+    run_cycles(50);
+    read_register(ADDR_RETIRED, retired_after);
+    if (retired_before != 32'(k + 1) || retired_after != retired_before)
+      fail($sformatf("RETIRED %0d and then %0d with the stray request at the head, expected %0d",
+                     retired_before, retired_after, k + 1));
+    release_axi();
+    reset_between("a pair with RUN_RETIRE_OFF cleared by the reset");
+    while (cycle <= core_rise_at) tick();
+    wait_released();
+
+    note("pair of engine 5 after the core reset");
+    claim_axi();
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the core reset");
+    release_axi();
+    queue_pair(1, 5, FOLLOW_NONE, k);
+    t = slice_phase_edge(5, cycle + 10);
+    request_at[5] = t - 8;
+    hold_requests[5] = 1'b0;
+    drain("pair after the core reset");
+    check_release(k, 5, t);
+    check_release(k + 1, 5, t + 1);
+
+    note("one owner's stream, stalled, with CONTROL written at random edges");
+    engines_full_rate();
+    box_engine = 6;
+    stall_engine[box_engine] = 1'b1;
+    stall_percent = 40;
+    traffic(ORDER_ALL, BOX_ONE_ENGINE, 100);
+    toggle_control(25);
+    drain("one owner with CONTROL written at random edges");
+
+    note("random owners, stalled, with CONTROL written at random edges");
+    engines_full_rate();
+    for (int n = 0; n < ENGINES; n++) stall_engine[n] = chance(50);
+    stall_percent = 30;
+    order_percent = 60;
+    traffic(ORDER_PERCENT, BOX_SINGLE_TILE, 100);
+    toggle_control(25);
+    drain("random owners with CONTROL written at random edges");
+
+    note("one owner's stream with RUN_RETIRE_OFF set and then clear");
+    engines_full_rate();
+    box_engine = 2;
+    claim_axi();
+    write_register(ADDR_CONTROL, 32'h1);
+    release_axi();
+    traffic(ORDER_ALL, BOX_ONE_ENGINE, 100);
+    measure_retirement("cycles_per_retired_off", 8'(1 << box_engine));
+    drain("one owner with RUN_RETIRE_OFF set");
+    claim_axi();
+    write_register(ADDR_CONTROL, 32'h0);
+    release_axi();
+    traffic(ORDER_ALL, BOX_ONE_ENGINE, 100);
+    measure_retirement("cycles_per_retired_on", 8'(1 << box_engine));
+    drain("one owner with RUN_RETIRE_OFF clear");
+  endtask
+
   // Time AXI transfers to one edge
   function automatic longint axi_edge_from(longint earliest);
     return is_axi_edge(earliest) ? earliest : earliest + 1;
@@ -1816,8 +2157,8 @@
   task automatic test_registers();
     logic [31:0] data, retired_before, retired_after;
     logic [1:0] resp;
-    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h060, 12'h07C,
-                                   12'h100, 12'h400, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [9] = '{12'h01C, 12'h020, 12'h03C, 12'h060, 12'h07C, 12'h100, 12'h400,
+                                  12'h800, 12'hFFC};
     longint write_edge;
     bit seen;
 
@@ -1830,6 +2171,7 @@
     expect_register(ADDR_ERROR, 32'h0, "ERROR");
     expect_register(ADDR_RETIRED, 32'h0, "RETIRED");
     expect_register(ADDR_ACCEPTED, 32'h0, "ACCEPTED");
+    expect_register(ADDR_CONTROL, 32'(retire_off_run), "CONTROL");
     for (int r = 0; r < 8; r++)
       expect_register(ADDR_OWNER_ROW + 12'(4 * r), {8'h00, default_owner_row(r)}, "OWNER_ROW");
     for (int i = 0; i < 32; i++) expect_register(ADDR_COUNTER + 12'(4 * i), 32'h0, "COUNTER");
@@ -2009,6 +2351,81 @@
     drain("registers after the tag error");
   endtask
 
+  // Check CONTROL across writes and resets
+  task automatic test_control_register();
+    logic [1:0] resp;
+    logic [3:0] partial [4] = '{4'h1, 4'h7, 4'hE, 4'h0};
+    longint edge_a;
+
+    if (retire_off_run) begin
+      note("CONTROL checks left out, since this run keeps RUN_RETIRE_OFF set");
+      return;
+    end
+    engines_full_rate();
+    claim_axi();
+    note("CONTROL writes");
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the reset");
+    write_register(ADDR_CONTROL, 32'h1);
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after writing 1");
+    write_register(ADDR_CONTROL, 32'h0);
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writing 0");
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL bits 31:1");
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writing 0 with bits 31:1 set");
+    write_register(12'h01B, 32'h1);
+    expect_register(12'h019, 32'h1, "CONTROL at 0x019 after a write to 0x01B");
+
+    note("partial writes of CONTROL");
+    foreach (partial[i]) begin
+      axi_write(ADDR_CONTROL, 32'h0, resp, partial[i]);
+      if (resp != SLVERR)
+        fail($sformatf("write of 0 to CONTROL with strobes %b answered %0d", partial[i], resp));
+    end
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after partial writes of 0");
+    write_register(ADDR_CONTROL, 32'h0);
+    foreach (partial[i]) begin
+      axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, resp, partial[i]);
+      if (resp != SLVERR)
+        fail($sformatf("write of 1 to CONTROL with strobes %b answered %0d", partial[i], resp));
+    end
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after partial writes of 1");
+
+    note("AXI reset with RUN_RETIRE_OFF set");
+    write_register(ADDR_CONTROL, 32'h1);
+    axi_reset(cycle + 2, 4);
+    while (cycle <= axi_rise_at || cycle < axi_release + 8) tick();
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after an AXI reset");
+
+    note("CONTROL write of 1 stepped just before an AXI reset");
+    write_register(ADDR_CONTROL, 32'h0);
+    edge_a = axi_edge_from(cycle + 6);
+    start_write(ADDR_CONTROL, 32'h1, 4'hF, edge_a - 1, edge_a - 1);
+    axi_reset(edge_a + 1, 4);
+    while (cycle <= axi_rise_at || cycle < axi_release + 8) tick();
+    if (!wr_lost) fail("CONTROL write in progress survived the AXI reset");
+    expect_register(ADDR_CONTROL, 32'h1, "CONTROL written just before the AXI reset");
+
+    note("core reset with RUN_RETIRE_OFF set");
+    random_skews(1'b0);
+    core_reset(cycle + 1, 4);
+    while (cycle <= core_rise_at) tick();
+    wait_released();
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
+
+    note("CONTROL write of 1 stepped in a core reset");
+    edge_a = axi_edge_from(cycle + 6);
+    start_write(ADDR_CONTROL, 32'h1, 4'hF, edge_a - 1, edge_a - 1);
+    core_reset(edge_a, 4);
+    wait_write_idle();
+    check_edge("CONTROL write before the core reset", wr_aw_edge, edge_a);
+    if (wr_resp != SLVERR) fail("CONTROL write stepped in a core reset not answered SLVERR");
+    while (cycle <= core_rise_at) tick();
+    wait_released();
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a write stepped in a core reset");
+    release_axi();
+  endtask
+
   // Test each tile against each engine
   //
   // Map m gives tile column c of tile row r to engine (c + 3r + m) mod 8, so
@@ -2108,9 +2525,12 @@
     if (wr_resp != OKAY) fail("first write after the reset answered SLVERR");
     if (rd_resp != OKAY || rd_data !== {24'h0, shadow_enable})
       fail($sformatf("first read after the reset returned %0h (%0d)", rd_data, rd_resp));
-    if (check_core) check_edge("first primitive after the reset", first_take_after_reset,
-                               core_release + 2);
+    if (check_core && control_due && pa_pending && pa_next[111] && first_take_after_reset < 0)
+      note("first primitive after the reset is ordered and waits for the CONTROL write");
+    else if (check_core)
+      check_edge("first primitive after the reset", first_take_after_reset, core_release + 2);
     expect_register(ADDR_COUNTER + 12'(4 * index), value, "counter written just after the reset");
+    if (control_due) rewrite_control();
   endtask
 
   function automatic void reset_traffic();
@@ -2356,38 +2776,8 @@
     end
   endtask
 
-  // Start the selected test
-  initial begin
-    core_rst_n = 1'b1;
-    axi_rst_n = 1'b1;
-    pa_valid = 1'b0;
-    pa_desc = '0;
-    wk_credit = '0;
-    rq_valid = '0;
-    foreach (rq_data[n]) rq_data[n] = '0;
-    s_axi_awvalid = 1'b0;
-    s_axi_awaddr = '0;
-    s_axi_awprot = '0;
-    s_axi_wvalid = 1'b0;
-    s_axi_wdata = '0;
-    s_axi_wstrb = '0;
-    s_axi_bready = 1'b0;
-    s_axi_arvalid = 1'b0;
-    s_axi_araddr = '0;
-    s_axi_arprot = '0;
-    s_axi_rready = 1'b0;
-    scan_en = 1'b0;
-    scan_in = '0;
-
-    errors = 0;
-    judging = 1'b0;
-    reset_checks = 1'b0;
-    core_fall_at = -1;
-    core_rise_at = -1;
-    axi_fall_at = -1;
-    axi_rise_at = -1;
-    core_release = NEVER;
-    axi_release = NEVER;
+  // Clear the bench's own state for a test
+  function automatic void clear_bench();
     noise_percent = 0;
     stall_percent = 50;
     counter_limit = ENGINE_COUNTERS;
@@ -2452,14 +2842,47 @@
         rq_granted_history[n][i] = 0;
       end
     end
+    id_reads_excepted = 0;
+    control_reads_excepted = 0;
+    pair_releases = 0;
+    excepted_read_edge = NEVER;
     core_reset_asserted();
+  endfunction
+
+  // Split a comma-separated list
+  function automatic void split_list(string list, ref string items [$]);
+    int from = 0;
+    items.delete();
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list.getc(i) == ",") begin
+        items.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
 
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    seed_random(seed);
-    note($sformatf("seed %0d, core_clk period %0.5f ns", seed, period_ns));
+  // Reset both domains as at the start of a run
+  //
+  // The reset falls after an even edge and lasts 8 cycles, as the first one,
+  // so that the next test sees the same AXI phase and stimulus as on its own.
+  task automatic restart_run();
+    longint fall;
+    source_on = 1'b0;
+    background_axi = 1'b0;
+    wait_write_idle();
+    wait_read_idle();
+    fall = is_axi_edge(cycle + 1) ? cycle + 1 : cycle + 2;
+    core_reset(fall, 8);
+    axi_reset(fall, 8);
+    while (cycle <= fall) tick();
+    clear_bench();
+    seed_random(seed_given);
+    note($sformatf("seed %0d, both domains reset from cycle %0d", seed, fall));
+    wait_released();
+    note("out of reset");
+  endtask
 
-    initial_reset();
+  // Run one test of the list
+  task automatic run_test();
     case (test_name)
       "workload":     test_workload();
       "stalls":       test_stalls();
@@ -2468,6 +2891,7 @@
       "collision":    test_collision();
       "registers": begin
         test_registers();
+        test_control_register();
         tile_sweep();
         counter_sweep();
         reset_between("the collision cases");
@@ -2480,19 +2904,84 @@
       "tag_wrap":     test_tag_wrap();
       "eco_hold_second":  test_eco_hold_second();
       "eco_stray_second": test_eco_stray_second();
+      "control_midstream": test_control_midstream();
       default:        fail({"unknown test ", test_name});
     endcase
+  endtask
+
+  // Start the selected tests, each from a reset of both domains
+  initial begin
+    string list;
+
+    core_rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    pa_valid = 1'b0;
+    pa_desc = '0;
+    wk_credit = '0;
+    rq_valid = '0;
+    foreach (rq_data[n]) rq_data[n] = '0;
+    s_axi_awvalid = 1'b0;
+    s_axi_awaddr = '0;
+    s_axi_awprot = '0;
+    s_axi_wvalid = 1'b0;
+    s_axi_wdata = '0;
+    s_axi_wstrb = '0;
+    s_axi_bready = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr = '0;
+    s_axi_arprot = '0;
+    s_axi_rready = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    errors = 0;
+    judging = 1'b0;
+    reset_checks = 1'b0;
+    core_fall_at = -1;
+    core_rise_at = -1;
+    axi_fall_at = -1;
+    axi_rise_at = -1;
+    core_release = NEVER;
+    axi_release = NEVER;
+    retire_off_run = $test$plusargs("run_retire_off");
+    if (!$value$plusargs("test=%s", list)) list = "workload";
+    split_list(list, tests);
+    if (!$value$plusargs("seed=%d", seed_given)) seed_given = 1;
+
+    foreach (tests[i]) begin
+      automatic int errors_before = errors;
+      test_name = tests[i];
+      test_started = $realtime;
+      if (i == 0) begin
+        clear_bench();
+        seed_random(seed_given);
+        note($sformatf("seed %0d, core_clk period %0.5f ns%s", seed, period_ns,
+                       retire_off_run ? ", RUN_RETIRE_OFF set after every core reset" : ""));
+        initial_reset();
+      end else begin
+        restart_run();
+      end
+      run_test();
+      if (retire_off_run)
+        note($sformatf("%0d reads of ID and %0d of CONTROL gave the revision's values",
+                       id_reads_excepted, control_reads_excepted));
+      note($sformatf("%0d pairs released", pair_releases));
+      note($sformatf("finished with %0d errors", errors - errors_before));
+    end
 
     if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
     else $display("BENCH PASS");
     $finish;
   end
 
-  // Stop a hung run
-  initial begin
-    #150000;
-    $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
-    $finish;
-  end
+  // Stop a hung test
+  initial
+    forever begin
+      #1000;
+      if ($realtime - test_started > WATCHDOG_NS) begin
+        $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
+        $finish;
+      end
+    end
 
 endmodule
