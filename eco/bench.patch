--- a/tb/primdist_model.sv
+++ b/tb/primdist_model.sv
@@ -130,6 +130,7 @@
     logic        valid;
     logic [15:0] tag;
     logic [7:0]  mask;
+    logic        next_sole;
   } token_t;
 
   typedef struct packed {
@@ -302,6 +303,7 @@
   // Hold the ring master state
   logic [3:0]   phase;
   logic         busy;
+  logic         deferred_pop;
   token_t       master;
   entry_t       window [WINDOW_DEPTH];
   logic [2:0]   window_count;
@@ -512,14 +514,20 @@
 
   // Pass the token and release requests
   token_t     incoming [ENGINES];
+  logic [7:0] match_now;
+  logic [7:0] second_now;
   logic [7:0] release_now;
   logic [7:0] tag_error_now;
 
   always_comb
     for (int n = 0; n < ENGINES; n++) begin
       incoming[n] = n == 0 ? master : station[n - 1];
-      release_now[n] = incoming[n].valid && incoming[n].mask[n] && queue_count[n] != 0 &&
-                       queue[n][0][47:32] == incoming[n].tag;
+      match_now[n] = incoming[n].valid && incoming[n].mask[n] && queue_count[n] != 0 &&
+                     queue[n][0][47:32] == incoming[n].tag;
+      // Release the entry behind a matched head one cycle later, without a tag
+      // check, while the station's own register still holds the pair bit.
+      second_now[n] = release_valid[n] && station[n].next_sole;
+      release_now[n] = match_now[n] || second_now[n];
       tag_error_now[n] = incoming[n].valid && incoming[n].mask[n] && queue_count[n] != 0 &&
                          queue[n][0][47:32] != incoming[n].tag;
     end
@@ -530,7 +538,10 @@
       automatic logic send = credit_timer[n] == 5'(CREDIT_WAIT) && credit_pending[n] != 0;
 
       station[n] <= incoming[n];
-      if (release_now[n]) station[n].mask[n] <= 1'b0;
+      if (match_now[n]) station[n].mask[n] <= 1'b0;
+      // Keep the pair bit only while a second entry waits behind a matched head
+      station[n].next_sole <= incoming[n].valid && incoming[n].next_sole &&
+                              (!match_now[n] || queue_count[n] >= 2);
 
       if (release_now[n])
         for (int i = 0; i < ORQ_DEPTH - 1; i++) queue[n][i] <= queue[n][i + 1];
@@ -566,27 +577,51 @@
   token_t     master_next;
   logic       busy_next;
   logic       window_pop;
+  logic       deferred_next;
+  logic       pair_back;
   logic [1:0] retire_now;
   logic       fetch;
 
+  // Test whether entry a has one owner who also owns the entry behind it
+  function automatic logic sole_pair(int a);
+    return $onehot(window[a].mask) && int'(window_count) > a + 1 &&
+           window[a].mask == window[a + 1].mask;
+  endfunction
+
   always_comb begin
     automatic token_t arriving = station[ENGINES - 1];
     automatic logic head_ready = window_count != 0;
     automatic logic head_owned = head_ready && window[0].mask != 0;
+    automatic logic behind_owned = window_count >= 2 && window[1].mask != 0;
 
     master_next = '0;
     busy_next = busy;
-    window_pop = 1'b0;
+    window_pop = deferred_pop;
+    deferred_next = 1'b0;
+    pair_back = 1'b0;
     retire_now = '0;
     // Handle the token only in phase 8, when station 7 holds it
     if (phase == 4'd8) begin
       if (busy && arriving.mask != 0) begin
         master_next = arriving;
+      end else if (busy && arriving.next_sole) begin
+        // Retire a returning pair. Its second entry is the window head; load the
+        // entry behind it and pop that one at the next edge.
+        pair_back = 1'b1;
+        retire_now = 2'd2;
+        window_pop = 1'b1;
+        busy_next = behind_owned;
+        if (behind_owned) begin
+          master_next = '{valid: 1'b1, tag: window[1].tag, mask: window[1].mask,
+                          next_sole: sole_pair(1)};
+          deferred_next = 1'b1;
+        end
       end else begin
         retire_now = 2'(busy);
         busy_next = 1'b0;
         if (head_owned) begin
-          master_next = '{valid: 1'b1, tag: window[0].tag, mask: window[0].mask};
+          master_next = '{valid: 1'b1, tag: window[0].tag, mask: window[0].mask,
+                          next_sole: sole_pair(0)};
           window_pop = 1'b1;
           busy_next = 1'b1;
         end else if (head_ready) begin
@@ -616,6 +651,7 @@
     if (core_reset) begin
       phase <= 4'd8;
       busy <= 1'b0;
+      deferred_pop <= 1'b0;
       master.valid <= 1'b0;
       window_count <= '0;
       read_inflight <= 1'b0;
@@ -624,8 +660,11 @@
       retire_report <= '0;
       retired <= '0;
     end else begin
+      if (pair_back && !(window_count != 0 && window[0].mask != 0))
+        $error("primdist_model: pair returned without its second entry at the window head");
       phase <= phase == 4'd8 ? 4'd0 : phase + 4'd1;
       busy <= busy_next;
+      deferred_pop <= deferred_next;
       master <= master_next;
       window_count <= 3'(kept + int'(read_inflight));
       read_inflight <= fetch;
--- a/tb/primdist_tb.sv
+++ b/tb/primdist_tb.sv
@@ -35,6 +35,9 @@
   localparam int ORDER_ALL = 2;
   localparam int ORDER_PERCENT = 3;
 
+  localparam int FOLLOW_EMPTY = -1;
+  localparam int FOLLOW_NONE = -2;
+
   // Generate both clocks
   logic   core_clk;
   logic   axi_clk;
@@ -154,6 +157,7 @@
     logic [23:0] amount;
     longint      taken;
     bit          bad;
+    int          stray_as;
   } request_t;
 
   bit       engine_up [ENGINES];
@@ -897,6 +901,7 @@
       request.operation = chance(70) ? 3'(1 + below(2)) : 3'(below(8));
       request.amount = chance(50) ? 24'(below(256)) : 24'(random32());
       request.taken = NEVER;
+      request.stray_as = -1;
       request.bad = bad_tag_next[n];
       if (bad_tag_next[n]) begin
         request.tag = request.tag ^ 16'h8000;
@@ -906,10 +911,17 @@
     end
   endfunction
 
+  // Tell a release made one edge after the same single owner released the
+  // ordinal before, on the same rotation
+  function automatic bit second_release(int j, int n, longint released);
+    return j > 0 && ordered[j].owners == 8'(1 << n) && ordered[j - 1].owners == 8'(1 << n) &&
+           ordered[j - 1].released[n] == released - 1;
+  endfunction
+
   // Find the edge at which slice 0 took the token on the rotation that released
   // ordinal j at slice n, and on the final rotation of ordinal j
   function automatic longint visit_at(int j, int n, longint released);
-    return released - n;
+    return released - n - longint'(second_release(j, n, released));
   endfunction
 
   function automatic longint visit_edge(int j);
@@ -931,6 +943,7 @@
     longint load_edge;
     longint gap;
     if (j == 0 || !ordered[j - 1].owners[n] || !measuring) return;
+    if (second_release(j, n, released)) return;
     load_edge = visit_edge(j - 1) - 1;
     if (visit_at(j - 1, n, ordered[j - 1].released[n]) != load_edge + 1) return;
     if (ordered[j].first_seen == NEVER || ordered[j].first_seen - 6 > load_edge) return;
@@ -955,6 +968,13 @@
       return;
     end
     request = in_flight[n].pop_front();
+    if (request.stray_as >= 0) begin
+      // A stray second entry is released in place of its owner's next ordinal,
+      // whose own request then heads the queue with a tag the token never carries.
+      request.ordinal = request.stray_as;
+      request.bad = 1'b0;
+      forget_request(n, request.ordinal);
+    end
     if (request.bad) begin
       fail($sformatf("e%0d offset for a request whose tag the token never carries", n));
       return;
@@ -991,6 +1011,11 @@
     advance_api();
   endfunction
 
+  function automatic void forget_request(int n, int j);
+    foreach (in_flight[n][i]) if (in_flight[n][i].ordinal == j) in_flight[n][i].bad = 1'b1;
+    foreach (to_send[n][i]) if (to_send[n][i].ordinal == j) to_send[n][i].bad = 1'b1;
+  endfunction
+
   // Match request credits to releases
   //
   // A request credit granted in cycle c answers a release at edge c-1 or earlier,
@@ -1409,8 +1434,11 @@
         fail($sformatf("ordinal %0d has owners %b", j, ordered[j].owners));
     span = visit_edge(last) - visit_edge(first);
     $display("FIGURE %s %0d.%0d", figure, span / count, (span * 10 / count) % 10);
-    if (span != 9 * count)
-      fail($sformatf("%s: %0d cycles for %0d retirements, expected 9 each", figure, span, count));
+    // Bound one owner's stream at 6 cycles per ordinal, about 4.5 with every pair retired
+    if (owners != 0 && span * 10 > 60 * count)
+      fail($sformatf("%s %0d.%0d above 6.0", figure, span / count, (span * 10 / count) % 10));
+    if (span > 9 * count)
+      fail($sformatf("%s: %0d cycles for %0d retirements, over 9 each", figure, span, count));
   endtask
 
   // Retire nine empty-mask entries between two token slots
@@ -1420,7 +1448,8 @@
   // engine owner hits. When h comes back empty at the slot after load edge L,
   // the master retires h and the first empty entry at L+9 and one empty entry
   // at each of the next eight edges, so the owner's first ordinal is the head
-  // at the slot of L+18 and its release follows at L+19+owner.
+  // at the slot of L+18 and its release follows at L+19+owner. A window of four
+  // then also holds the second one, which is released on the same rotation.
   task automatic empty_run_before_pair(int holder, int owner);
     int held;
     longint load_edge;
@@ -1443,7 +1472,7 @@
     for (int j = held + 1; j <= held + 9; j++)
       if (ordered[j].owners != 0) fail($sformatf("ordinal %0d has owners %b", j, ordered[j].owners));
     check_release(held + 10, owner, load_edge + 19 + owner);
-    check_release(held + 11, owner, load_edge + 28 + owner);
+    check_release(held + 11, owner, load_edge + 20 + owner);
   endtask
 
   function automatic void check_release(int j, int n, longint wanted);
@@ -1469,6 +1498,227 @@
     empty_run_before_pair(2, 6);
   endtask
 
+  task automatic wait_for_retired(int j);
+    int waited = 0;
+    while (api_next <= j) begin
+      tick();
+      if (++waited > 2000) begin
+        $display("BENCH FAIL: ordinal %0d never retired", j);
+        $finish;
+      end
+    end
+  endtask
+
+  // Queue ordinal b of the blocker ahead of ordinals k and k+1 of the owner
+  //
+  // The blocker's request is held until both of the owner's requests wait at the
+  // engine, so the master loads k with both entries in the window and sets the
+  // pair bit. Ordinal k+2 belongs to the follower, has an empty mask or is not
+  // issued. The owner's requests are still held when this returns.
+  task automatic queue_pair(int blocker, int owner, int follower, output int k);
+    engines_full_rate();
+    hold_requests[blocker] = 1'b1;
+    hold_requests[owner] = 1'b1;
+    k = ordered.size() + 1;
+    directed.push_back(engine_descriptor(blocker, 1'b1));
+    repeat (2) directed.push_back(engine_descriptor(owner, 1'b1));
+    if (follower == FOLLOW_EMPTY) directed.push_back(empty_descriptor(1'b1));
+    else if (follower >= 0) directed.push_back(engine_descriptor(follower, 1'b1));
+    wait_for_requests(owner, 2);
+    wait_for_requests(blocker, 1);
+    hold_requests[blocker] = 1'b0;
+    wait_for_retired(k - 1);
+  endtask
+
+  // Hold the second request of a single-owner pair back from the token
+  //
+  // Request k enters the owner's queue ahead of the token's visit, whose release
+  // edge is t, and request k+1 is driven in cycle t+offset. It enters the queue
+  // at edge t+offset+2, so at offset -3 or earlier it is the second entry when
+  // the station matches k in cycle t-1 and leaves at t+1. Later, the station
+  // clears the pair bit, the master retires k alone, and k+1 leaves on the first
+  // rotation that finds it at the head.
+  task automatic late_second(int offset, int follower);
+    int owner = 3;
+    int k, rotations;
+    longint t, drive, wanted;
+
+    queue_pair(1, owner, follower, k);
+    t = slice_phase_edge(owner, cycle + 10);
+    drive = t + offset;
+    rotations = 1;
+    while (t + 9 * rotations - 1 < drive + 2) rotations++;
+    wanted = offset <= -3 ? t + 1 : t + 9 * rotations;
+    note($sformatf("ordinal %0d released at edge %0d, ordinal %0d driven in cycle %0d, expected at %0d",
+                   k, t, k + 1, drive, wanted));
+
+    request_at[owner] = t - 8;
+    hold_requests[owner] = 1'b0;
+    while (to_send[owner].size() > 1) tick();
+    request_at[owner] = drive;
+    if (wanted > t + 20) begin
+      wait_for_cycle(t + 8);
+      claim_axi();
+      expect_register(ADDR_RETIRED, 32'(k + 1), "RETIRED after the owner released k alone");
+      release_axi();
+    end
+    drain(offset < 0 ? $sformatf("second request driven at t%0d", offset) :
+                       $sformatf("second request driven at t+%0d", offset));
+    check_release(k, owner, t);
+    check_release(k + 1, owner, wanted);
+  endtask
+
+  // Return a pair with no owned entry behind it
+  //
+  // The master retires the pair at the slot of edge t+5 and sends the token out
+  // invalid. An empty-mask entry behind the pair is retired at the next edge,
+  // so RETIRED counts it from t+7, and an owned one after it is loaded at the
+  // following slot, t+14, so that slice 6 releases it at t+21.
+  task automatic pair_with_nothing_behind();
+    int owner = 3;
+    int k;
+    longint t;
+
+    note("pair followed by no ordinal");
+    queue_pair(1, owner, FOLLOW_NONE, k);
+    t = slice_phase_edge(owner, cycle + 10);
+    request_at[owner] = t - 8;
+    hold_requests[owner] = 1'b0;
+    drain("pair with no ordinal behind");
+    check_release(k, owner, t);
+    check_release(k + 1, owner, t + 1);
+
+    note("pair followed by an empty-mask ordinal and one of engine 6");
+    queue_pair(1, owner, FOLLOW_EMPTY, k);
+    directed.push_back(engine_descriptor(6, 1'b1));
+    t = slice_phase_edge(owner, cycle + 10);
+    request_at[owner] = t - 8;
+    hold_requests[owner] = 1'b0;
+    claim_axi();
+    start_read(ADDR_RETIRED, t + 8);
+    wait_read_idle();
+    if (rd_ar_edge > t + 14) fail("RETIRED read after the slot of t+14");
+    else if (rd_data != 32'(k + 3))
+      fail($sformatf("RETIRED %0d before the next slot, expected %0d", rd_data, k + 3));
+    release_axi();
+    drain("pair with an empty-mask ordinal behind");
+    if (ordered[k + 2].owners != 0) fail($sformatf("ordinal %0d has owners %b", k + 2,
+                                                   ordered[k + 2].owners));
+    check_release(k, owner, t);
+    check_release(k + 1, owner, t + 1);
+    check_release(k + 3, 6, t + 21);
+  endtask
+
+  // Read ORDERED_IDLE while the second release of a pair is in its pipe
+  //
+  // Slice 7 releases k at edge t and k+1 at t+1, and the master retires both at
+  // t+1. The unretired count reaches zero at t+2, while k+1 is in slice 7's
+  // middle register and k in the counter unit's input register, so
+  // ORDERED_IDLE still reads 0 in cycle t+2.
+  task automatic idle_after_last_pair();
+    int owner = 7;
+    int k;
+    longint t;
+
+    note("STATUS read while the second release of the last pair is in its pipe");
+    queue_pair(1, owner, FOLLOW_NONE, k);
+    t = slice_phase_edge(owner, cycle + 10);
+    while (!is_axi_edge(t + 2)) t = slice_phase_edge(owner, t + 1);
+    request_at[owner] = t - 8;
+    hold_requests[owner] = 1'b0;
+    claim_axi();
+    start_read(ADDR_STATUS, t + 1);
+    wait_read_idle();
+    check_edge("STATUS read", rd_ar_edge, t + 2);
+    if (rd_data[0]) fail("ORDERED_IDLE set while the second release of a pair is in its pipe");
+    release_axi();
+    drain("pair of slice 7");
+    check_release(k, owner, t);
+    check_release(k + 1, owner, t + 1);
+  endtask
+
+  // Let the owner hold only the head of a pair
+  task automatic test_eco_hold_second();
+    note("second request in time, one cycle late, and two rotations late");
+    late_second(-3, 6);
+    late_second(-2, 6);
+    late_second(20, 6);
+    pair_with_nothing_behind();
+    idle_after_last_pair();
+
+    note("one owner's stream with its requests stalled");
+    engines_full_rate();
+    box_engine = 4;
+    stall_engine[box_engine] = 1'b1;
+    stall_percent = 70;
+    traffic(ORDER_ALL, BOX_ONE_ENGINE, 100);
+    run_cycles(1500);
+    drain("stalled single owner");
+  endtask
+
+  // Queue a stray request between the requests of a single-owner pair
+  //
+  // The stray is released as k+1 without a tag check, its counter is updated and
+  // its offset returned, and the master retires k and k+1. The owner's own
+  // request for k+1 then heads its queue. Nothing is reported until a token with
+  // the owner's bit reaches it, which then sets TAG_ERROR and stops retirement.
+  task automatic test_eco_stray_second();
+    int owner = 3;
+    int k;
+    longint t;
+    request_t stray;
+    logic [31:0] retired_before, retired_after, status;
+
+    queue_pair(1, owner, 5, k);
+    directed.push_back(engine_descriptor(0, 1'b1));
+    stray = to_send[owner][1];
+    stray.tag = stray.tag ^ 16'h8000;
+    stray.counter = 5'd9;
+    stray.operation = 3'd1;
+    stray.amount = 24'h123;
+    stray.bad = 1'b1;
+    stray.stray_as = k + 1;
+    to_send[owner].insert(1, stray);
+    t = slice_phase_edge(owner, cycle + 10);
+    note($sformatf("ordinal %0d released at edge %0d, stray tag %0h queued behind it", k, t,
+                   stray.tag));
+    request_at[owner] = t - 8;
+    hold_requests[owner] = 1'b0;
+    drain("stray second");
+    check_release(k, owner, t);
+    check_release(k + 1, owner, t + 1);
+    expect_register(ADDR_ERROR, 32'h0, "ERROR before a token carries the owner's bit");
+
+    note("traffic with the owner disabled");
+    write_register(ADDR_ENABLE, 32'hFF & ~(32'h1 << owner));
+    traffic(ORDER_PERCENT, BOX_MIXED, 70);
+    order_percent = 20;
+    run_cycles(400);
+    drain("owner disabled");
+    expect_register(ADDR_ERROR, 32'h0, "ERROR with no token for the owner");
+
+    note("ordinal of the owner behind its own request for k+1");
+    write_register(ADDR_ENABLE, 32'hFF);
+    directed.push_back(engine_descriptor(owner, 1'b1));
+    run_cycles(80);
+    expect_register(ADDR_ERROR, 32'h1 << owner, "ERROR once a token carries the owner's bit");
+    read_register(ADDR_STATUS, status);
+    if (status[0]) fail("ORDERED_IDLE set while retirement is blocked");
+    read_register(ADDR_RETIRED, retired_before);
+    run_cycles(50);
+    read_register(ADDR_RETIRED, retired_after);
+    if (retired_after != retired_before) fail("retirement moved past the tag error");
+
+    reset_between("traffic after the tag error");
+    claim_axi();
+    expect_register(ADDR_ERROR, 32'h0, "ERROR after a core reset");
+    release_axi();
+    traffic(ORDER_PERCENT, BOX_MIXED, 70);
+    order_percent = 30;
+    run_cycles(400);
+    drain("stray second after the reset");
+  endtask
+
   // Time AXI transfers to one edge
   function automatic longint axi_edge_from(longint earliest);
     return is_axi_edge(earliest) ? earliest : earliest + 1;
@@ -2228,6 +2478,8 @@
       "reset_both":   test_reset_both();
       "mix":          test_mix();
       "tag_wrap":     test_tag_wrap();
+      "eco_hold_second":  test_eco_hold_second();
+      "eco_stray_second": test_eco_stray_second();
       default:        fail({"unknown test ", test_name});
     endcase
 
