// Primitive distributor reference model

module primdist_model #(
  parameter int ORQ_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         pa_valid,
  input  logic [127:0] pa_desc,
  output logic         pa_ready,

  output logic         e0_wk_valid,
  output logic [63:0]  e0_wk_data,
  input  logic         e0_wk_credit,
  input  logic         e0_rq_valid,
  input  logic [47:0]  e0_rq_data,
  output logic         e0_rq_credit,
  output logic         e0_of_valid,
  output logic [31:0]  e0_of_data,

  output logic         e1_wk_valid,
  output logic [63:0]  e1_wk_data,
  input  logic         e1_wk_credit,
  input  logic         e1_rq_valid,
  input  logic [47:0]  e1_rq_data,
  output logic         e1_rq_credit,
  output logic         e1_of_valid,
  output logic [31:0]  e1_of_data,

  output logic         e2_wk_valid,
  output logic [63:0]  e2_wk_data,
  input  logic         e2_wk_credit,
  input  logic         e2_rq_valid,
  input  logic [47:0]  e2_rq_data,
  output logic         e2_rq_credit,
  output logic         e2_of_valid,
  output logic [31:0]  e2_of_data,

  output logic         e3_wk_valid,
  output logic [63:0]  e3_wk_data,
  input  logic         e3_wk_credit,
  input  logic         e3_rq_valid,
  input  logic [47:0]  e3_rq_data,
  output logic         e3_rq_credit,
  output logic         e3_of_valid,
  output logic [31:0]  e3_of_data,

  output logic         e4_wk_valid,
  output logic [63:0]  e4_wk_data,
  input  logic         e4_wk_credit,
  input  logic         e4_rq_valid,
  input  logic [47:0]  e4_rq_data,
  output logic         e4_rq_credit,
  output logic         e4_of_valid,
  output logic [31:0]  e4_of_data,

  output logic         e5_wk_valid,
  output logic [63:0]  e5_wk_data,
  input  logic         e5_wk_credit,
  input  logic         e5_rq_valid,
  input  logic [47:0]  e5_rq_data,
  output logic         e5_rq_credit,
  output logic         e5_of_valid,
  output logic [31:0]  e5_of_data,

  output logic         e6_wk_valid,
  output logic [63:0]  e6_wk_data,
  input  logic         e6_wk_credit,
  input  logic         e6_rq_valid,
  input  logic [47:0]  e6_rq_data,
  output logic         e6_rq_credit,
  output logic         e6_of_valid,
  output logic [31:0]  e6_of_data,

  output logic         e7_wk_valid,
  output logic [63:0]  e7_wk_data,
  input  logic         e7_wk_credit,
  input  logic         e7_rq_valid,
  input  logic [47:0]  e7_rq_data,
  output logic         e7_rq_credit,
  output logic         e7_of_valid,
  output logic [31:0]  e7_of_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENGINES = 8;
  localparam int FIFO_DEPTH = 128;
  localparam int ALMOST_FULL_LEVEL = 120;
  localparam int TABLE_DEPTH = 256;
  localparam int WINDOW_DEPTH = 4;
  localparam int CREDIT_WAIT = 16;
  localparam int COUNTERS = 32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic        valid;
    logic [63:0] item;
    logic [7:0]  columns;
    logic [7:0]  rows;
    logic [7:0]  ordinal;
  } stage_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] tag;
    logic [7:0]  mask;
  } token_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  mask;
  } entry_t;

  // Gather the engine ports
  logic [7:0]  wk_credit_in;
  logic [7:0]  rq_valid_in;
  logic [47:0] rq_data_in [ENGINES];
  logic [7:0]  wk_valid_q;
  logic [63:0] wk_data_q [ENGINES];
  logic [7:0]  rq_credit_q;
  logic [7:0]  offset_out_valid;
  logic [31:0] offset_out_data [ENGINES];

  assign wk_credit_in[0] = e0_wk_credit;
  assign rq_valid_in[0] = e0_rq_valid;
  assign rq_data_in[0] = e0_rq_data;
  assign e0_wk_valid = wk_valid_q[0];
  assign e0_wk_data = wk_data_q[0];
  assign e0_rq_credit = rq_credit_q[0] && core_sync;
  assign e0_of_valid = offset_out_valid[0];
  assign e0_of_data = offset_out_data[0];

  assign wk_credit_in[1] = e1_wk_credit;
  assign rq_valid_in[1] = e1_rq_valid;
  assign rq_data_in[1] = e1_rq_data;
  assign e1_wk_valid = wk_valid_q[1];
  assign e1_wk_data = wk_data_q[1];
  assign e1_rq_credit = rq_credit_q[1] && core_sync;
  assign e1_of_valid = offset_out_valid[1];
  assign e1_of_data = offset_out_data[1];

  assign wk_credit_in[2] = e2_wk_credit;
  assign rq_valid_in[2] = e2_rq_valid;
  assign rq_data_in[2] = e2_rq_data;
  assign e2_wk_valid = wk_valid_q[2];
  assign e2_wk_data = wk_data_q[2];
  assign e2_rq_credit = rq_credit_q[2] && core_sync;
  assign e2_of_valid = offset_out_valid[2];
  assign e2_of_data = offset_out_data[2];

  assign wk_credit_in[3] = e3_wk_credit;
  assign rq_valid_in[3] = e3_rq_valid;
  assign rq_data_in[3] = e3_rq_data;
  assign e3_wk_valid = wk_valid_q[3];
  assign e3_wk_data = wk_data_q[3];
  assign e3_rq_credit = rq_credit_q[3] && core_sync;
  assign e3_of_valid = offset_out_valid[3];
  assign e3_of_data = offset_out_data[3];

  assign wk_credit_in[4] = e4_wk_credit;
  assign rq_valid_in[4] = e4_rq_valid;
  assign rq_data_in[4] = e4_rq_data;
  assign e4_wk_valid = wk_valid_q[4];
  assign e4_wk_data = wk_data_q[4];
  assign e4_rq_credit = rq_credit_q[4] && core_sync;
  assign e4_of_valid = offset_out_valid[4];
  assign e4_of_data = offset_out_data[4];

  assign wk_credit_in[5] = e5_wk_credit;
  assign rq_valid_in[5] = e5_rq_valid;
  assign rq_data_in[5] = e5_rq_data;
  assign e5_wk_valid = wk_valid_q[5];
  assign e5_wk_data = wk_data_q[5];
  assign e5_rq_credit = rq_credit_q[5] && core_sync;
  assign e5_of_valid = offset_out_valid[5];
  assign e5_of_data = offset_out_data[5];

  assign wk_credit_in[6] = e6_wk_credit;
  assign rq_valid_in[6] = e6_rq_valid;
  assign rq_data_in[6] = e6_rq_data;
  assign e6_wk_valid = wk_valid_q[6];
  assign e6_wk_data = wk_data_q[6];
  assign e6_rq_credit = rq_credit_q[6] && core_sync;
  assign e6_of_valid = offset_out_valid[6];
  assign e6_of_data = offset_out_data[6];

  assign wk_credit_in[7] = e7_wk_credit;
  assign rq_valid_in[7] = e7_rq_valid;
  assign rq_data_in[7] = e7_rq_data;
  assign e7_wk_valid = wk_valid_q[7];
  assign e7_wk_data = wk_data_q[7];
  assign e7_rq_credit = rq_credit_q[7] && core_sync;
  assign e7_of_valid = offset_out_valid[7];
  assign e7_of_data = offset_out_data[7];
  // Synchronize both resets
  logic core_sync_first, core_sync;
  logic axi_sync_first, axi_sync;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) {core_sync, core_sync_first} <= 2'b00;
    else             {core_sync, core_sync_first} <= {core_sync_first, 1'b1};

  always @(posedge axi_clk or negedge axi_rst_n)
    if (!axi_rst_n) {axi_sync, axi_sync_first} <= 2'b00;
    else            {axi_sync, axi_sync_first} <= {axi_sync_first, 1'b1};

  wire core_reset = !core_sync;
  wire axi_reset = !axi_sync;

  // Bring the core reset to axi_clk for the AXI readies
  // The AXI master stays out of a core reset, so a core reset may move the
  // readies only at axi_clk edges: they are low from the second axi_clk edge
  // after core_rst_n falls until the second axi_clk edge after the release.
  logic core_seen_first, core_seen;

  always @(posedge axi_clk) {core_seen, core_seen_first} <= {core_seen_first, core_reset};

  // Hold the register storage
  logic [7:0]  enable;
  logic [23:0] owner_row [8];
  logic [7:0]  error_bits;
  logic [7:0]  tag_error_flag;

  // Hold the intake state
  logic [127:0] buffer [2];
  logic [1:0]   buffer_count;
  logic         ready_q;
  logic [15:0]  next_tag;
  logic [7:0]   next_ordinal;
  logic [8:0]   unretired;
  logic [1:0]   retire_report;
  logic         almost_full_seen;
  logic [31:0]  accepted;
  stage_t       intake, spine_a, spine_b;

  // Hold the slice state
  logic [63:0]  ownership [ENGINES];
  logic [7:0]   slice_enable;
  logic         box_valid;
  logic [63:0]  box_item;
  logic [7:0]   box_ordinal;
  logic [7:0]   box_hit;
  logic [63:0]  fifo [ENGINES][FIFO_DEPTH];
  logic [6:0]   fifo_write_ptr [ENGINES];
  logic [6:0]   fifo_read_ptr [ENGINES];
  logic [7:0]   fifo_count [ENGINES];
  logic [7:0]   credit_in;
  logic [3:0]   work_credits [ENGINES];
  logic [7:0]   almost_full;
  logic [7:0]   read_pending;
  logic [63:0]  read_word [ENGINES];

  logic [7:0]   request_valid;
  logic [47:0]  request_data [ENGINES];
  logic [47:0]  queue [ENGINES][ORQ_DEPTH];
  logic [3:0]   queue_count [ENGINES];
  token_t       station [ENGINES];
  logic [7:0]   release_valid;
  logic [31:0]  release_request [ENGINES];
  logic [7:0]   middle_valid;
  logic [31:0]  middle_request [ENGINES];
  logic [3:0]   credit_pending [ENGINES];
  logic [4:0]   credit_timer [ENGINES];

  // Hold the order table writer
  logic         return_valid;
  logic [7:0]   return_mask;
  logic [15:0]  return_tag;
  logic [7:0]   return_ordinal;
  logic         writer_valid;
  logic [7:0]   writer_mask;
  logic [15:0]  writer_tag;
  logic [7:0]   writer_ordinal;
  entry_t       order_table [TABLE_DEPTH];

  // Hold the ring master state
  logic [3:0]   phase;
  logic         busy;
  token_t       master;
  entry_t       window [WINDOW_DEPTH];
  logic [2:0]   window_count;
  logic         read_inflight;
  entry_t       read_entry;
  logic [7:0]   read_ordinal;
  logic [8:0]   unread;
  logic [31:0]  retired;

  // Hold the counter unit state
  logic         counter_in_valid;
  logic [2:0]   counter_in_source;
  logic [31:0]  counter_in_request;
  logic [31:0]  counters [COUNTERS];
  logic         offset_valid;
  logic [2:0]   offset_source;
  logic [31:0]  offset_value;
  logic         offset_pipe_valid;
  logic [2:0]   offset_pipe_source;
  logic [31:0]  offset_pipe_value;
  logic         counter_write_valid;
  logic [4:0]   counter_write_index;
  logic [31:0]  counter_write_data;

  // Hold the AXI side and its core step
  logic         toggle;
  logic         phase_copy;
  logic         aw_held;
  logic [11:0]  aw_addr;
  logic         w_held;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         b_valid;
  logic [1:0]   b_resp;
  logic         read_busy;
  logic [11:0]  ar_addr;
  logic         r_valid;
  logic [31:0]  r_data;
  logic [1:0]   r_resp;
  logic         awready_q, wready_q, arready_q;
  logic         write_ok;
  logic         read_ok;
  logic [31:0]  read_sample;

  // Build tile and ownership masks
  function automatic logic [7:0] span_mask(logic [15:0] low, logic [15:0] high);
    logic [10:0] width;
    logic [15:0] run;
    width = 11'(high[15:6]) - 11'(low[15:6]) + 11'd1;
    if (width >= 11'd8) return 8'hFF;
    run = {8'h00, 8'((9'd1 << width) - 9'd1)} << low[8:6];
    return run[7:0] | run[15:8];
  endfunction

  function automatic logic [63:0] tile_mask(logic [7:0] columns, logic [7:0] rows);
    logic [63:0] tiles;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        tiles[8 * r + c] = rows[r] && columns[c];
    return tiles;
  endfunction

  function automatic logic [63:0] owned_tiles(int engine);
    logic [63:0] tiles;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        tiles[8 * r + c] = owner_row[r][3 * c +: 3] == 3'(engine);
    return tiles;
  endfunction

  function automatic logic [23:0] owner_row_reset(int row);
    logic [23:0] value;
    for (int c = 0; c < 8; c++) value[3 * c +: 3] = 3'((c + 3 * row) % 8);
    return value;
  endfunction

  // Issue from the input buffer
  logic [127:0] head;
  logic         head_ordered;
  logic         head_empty_box;
  logic         take;
  logic         issue;
  logic [1:0]   buffer_next;

  assign head = buffer[0];
  assign head_ordered = head[111];
  assign head_empty_box = head[47:32] < head[15:0] || head[63:48] < head[31:16];
  assign take = pa_valid && pa_ready;
  assign issue = buffer_count != 0 && !almost_full_seen &&
                 !(head_ordered && unretired == 9'(TABLE_DEPTH));
  assign buffer_next = buffer_count - 2'(issue) + 2'(take);

  always @(posedge core_clk) begin
    if (issue) buffer[0] <= buffer[1];
    if (take) buffer[1'(buffer_count - 2'(issue))] <= pa_desc;

    intake.item <= {head_ordered, next_tag, head[110:96], head[95:64]};
    intake.columns <= head_empty_box ? 8'h00 : span_mask(head[15:0], head[47:32]);
    intake.rows <= head_empty_box ? 8'h00 : span_mask(head[31:16], head[63:48]);
    intake.ordinal <= next_ordinal;

    if (core_reset) begin
      buffer_count <= '0;
      ready_q <= 1'b0;
      next_tag <= '0;
      next_ordinal <= '0;
      unretired <= '0;
      almost_full_seen <= 1'b0;
      accepted <= '0;
      intake.valid <= 1'b0;
    end else begin
      buffer_count <= buffer_next;
      ready_q <= buffer_next <= 2'd1;
      intake.valid <= issue;
      if (issue) next_tag <= next_tag + 16'd1;
      if (issue && head_ordered) next_ordinal <= next_ordinal + 8'd1;
      unretired <= unretired + 9'(issue && head_ordered) - 9'(retire_report);
      almost_full_seen <= |almost_full;
      accepted <= accepted + 32'(take);
    end
  end

  // Broadcast through the spine
  always @(posedge core_clk) begin
    spine_a <= intake;
    spine_b <= spine_a;
    if (core_reset) begin
      spine_a.valid <= 1'b0;
      spine_b.valid <= 1'b0;
    end
  end

  // Test the box against each slice
  logic [7:0] box_test;

  always_comb
    for (int n = 0; n < ENGINES; n++)
      box_test[n] = spine_b.valid && slice_enable[n] &&
                    |(ownership[n] & tile_mask(spine_b.columns, spine_b.rows));

  always @(posedge core_clk) begin
    for (int n = 0; n < ENGINES; n++) ownership[n] <= owned_tiles(n);
    slice_enable <= enable;
    box_item <= spine_b.item;
    box_ordinal <= spine_b.ordinal;
    if (core_reset) begin
      box_valid <= 1'b0;
      box_hit <= '0;
    end else begin
      box_valid <= spine_b.valid;
      box_hit <= box_test;
    end
  end

  // Write the order table
  always @(posedge core_clk) begin
    return_mask <= box_hit;
    return_tag <= box_item[62:47];
    return_ordinal <= box_ordinal;
    writer_mask <= return_mask;
    writer_tag <= return_tag;
    writer_ordinal <= return_ordinal;
    if (writer_valid) order_table[writer_ordinal] <= '{tag: writer_tag, mask: writer_mask};
    if (core_reset) begin
      return_valid <= 1'b0;
      writer_valid <= 1'b0;
    end else begin
      return_valid <= box_valid && box_item[63];
      writer_valid <= return_valid;
    end
  end

  // Run the work FIFOs and credits
  logic [7:0] fifo_read;
  logic [7:0] fifo_count_next [ENGINES];

  always_comb
    for (int n = 0; n < ENGINES; n++) begin
      fifo_read[n] = fifo_count[n] != 0 && work_credits[n] != 0;
      fifo_count_next[n] = fifo_count[n] + 8'(box_hit[n]) - 8'(fifo_read[n]);
    end

  always @(posedge core_clk)
    for (int n = 0; n < ENGINES; n++) begin
      if (box_hit[n]) fifo[n][fifo_write_ptr[n]] <= box_item;
      read_word[n] <= fifo[n][fifo_read_ptr[n]];
      wk_data_q[n] <= read_word[n];
      if (core_reset) begin
        fifo_write_ptr[n] <= '0;
        fifo_read_ptr[n] <= '0;
        fifo_count[n] <= '0;
        work_credits[n] <= '0;
        credit_in[n] <= 1'b0;
        almost_full[n] <= 1'b0;
        read_pending[n] <= 1'b0;
        wk_valid_q[n] <= 1'b0;
      end else begin
        fifo_write_ptr[n] <= fifo_write_ptr[n] + 7'(box_hit[n]);
        fifo_read_ptr[n] <= fifo_read_ptr[n] + 7'(fifo_read[n]);
        fifo_count[n] <= fifo_count_next[n];
        work_credits[n] <= work_credits[n] + 4'(credit_in[n]) - 4'(fifo_read[n]);
        credit_in[n] <= wk_credit_in[n];
        almost_full[n] <= fifo_count_next[n] >= 8'(ALMOST_FULL_LEVEL);
        read_pending[n] <= fifo_read[n];
        wk_valid_q[n] <= read_pending[n];
      end
    end

  // Pass the token and release requests
  token_t     incoming [ENGINES];
  logic [7:0] release_now;
  logic [7:0] tag_error_now;

  always_comb
    for (int n = 0; n < ENGINES; n++) begin
      incoming[n] = n == 0 ? master : station[n - 1];
      release_now[n] = incoming[n].valid && incoming[n].mask[n] && queue_count[n] != 0 &&
                       queue[n][0][47:32] == incoming[n].tag;
      tag_error_now[n] = incoming[n].valid && incoming[n].mask[n] && queue_count[n] != 0 &&
                         queue[n][0][47:32] != incoming[n].tag;
    end

  always @(posedge core_clk)
    for (int n = 0; n < ENGINES; n++) begin
      automatic int depth = int'(queue_count[n]) - int'(release_now[n]);
      automatic logic send = credit_timer[n] == 5'(CREDIT_WAIT) && credit_pending[n] != 0;

      station[n] <= incoming[n];
      if (release_now[n]) station[n].mask[n] <= 1'b0;

      if (release_now[n])
        for (int i = 0; i < ORQ_DEPTH - 1; i++) queue[n][i] <= queue[n][i + 1];
      if (request_valid[n] && depth < ORQ_DEPTH) queue[n][depth] <= request_data[n];
      request_data[n] <= rq_data_in[n];
      release_request[n] <= queue[n][0][31:0];
      middle_request[n] <= release_request[n];

      if (core_reset) begin
        station[n].valid <= 1'b0;
        queue_count[n] <= '0;
        request_valid[n] <= 1'b0;
        release_valid[n] <= 1'b0;
        middle_valid[n] <= 1'b0;
        credit_pending[n] <= 4'(ORQ_DEPTH);
        credit_timer[n] <= '0;
        rq_credit_q[n] <= 1'b0;
      end else begin
        if (request_valid[n] && depth >= ORQ_DEPTH)
          $error("primdist_model: request queue %0d overflow", n);
        queue_count[n] <= 4'(depth + int'(request_valid[n] && depth < ORQ_DEPTH));
        request_valid[n] <= rq_valid_in[n];
        release_valid[n] <= release_now[n];
        middle_valid[n] <= release_valid[n];
        // Count a release at its edge, so that its credit leaves one edge later.
        credit_pending[n] <= credit_pending[n] + 4'(release_now[n]) - 4'(send);
        if (credit_timer[n] != 5'(CREDIT_WAIT)) credit_timer[n] <= credit_timer[n] + 5'd1;
        rq_credit_q[n] <= send;
      end
    end

  // Reload the token and fill the window
  token_t     master_next;
  logic       busy_next;
  logic       window_pop;
  logic [1:0] retire_now;
  logic       fetch;

  always_comb begin
    automatic token_t arriving = station[ENGINES - 1];
    automatic logic head_ready = window_count != 0;
    automatic logic head_owned = head_ready && window[0].mask != 0;

    master_next = '0;
    busy_next = busy;
    window_pop = 1'b0;
    retire_now = '0;
    // Handle the token only in phase 8, when station 7 holds it
    if (phase == 4'd8) begin
      if (busy && arriving.mask != 0) begin
        master_next = arriving;
      end else begin
        retire_now = 2'(busy);
        busy_next = 1'b0;
        if (head_owned) begin
          master_next = '{valid: 1'b1, tag: window[0].tag, mask: window[0].mask};
          window_pop = 1'b1;
          busy_next = 1'b1;
        end else if (head_ready) begin
          retire_now = retire_now + 2'd1;
          window_pop = 1'b1;
        end
      end
    end else if (!busy && head_ready && !head_owned) begin
      // Retire an entry that no enabled engine hit without putting it on the ring
      retire_now = 2'd1;
      window_pop = 1'b1;
    end

    // Judge the window as it stood after the last edge, so a pop frees its slot
    // for the read one edge later.
    fetch = unread != 0 && 4'(window_count) + 4'(read_inflight) < 4'(WINDOW_DEPTH);
  end

  always @(posedge core_clk) begin
    automatic int kept = int'(window_count) - int'(window_pop);

    if (window_pop)
      for (int i = 0; i < WINDOW_DEPTH - 1; i++) window[i] <= window[i + 1];
    if (read_inflight) window[kept] <= read_entry;
    read_entry <= order_table[read_ordinal];

    if (core_reset) begin
      phase <= 4'd8;
      busy <= 1'b0;
      master.valid <= 1'b0;
      window_count <= '0;
      read_inflight <= 1'b0;
      read_ordinal <= '0;
      unread <= '0;
      retire_report <= '0;
      retired <= '0;
    end else begin
      phase <= phase == 4'd8 ? 4'd0 : phase + 4'd1;
      busy <= busy_next;
      master <= master_next;
      window_count <= 3'(kept + int'(read_inflight));
      read_inflight <= fetch;
      if (fetch) read_ordinal <= read_ordinal + 8'd1;
      unread <= unread + 9'(writer_valid) - 9'(fetch);
      retire_report <= retire_now;
      // Move RETIRED with the unretired count, one edge after the retirement.
      retired <= retired + 32'(retire_report);
    end
  end

  // Apply releases and return offsets
  logic [4:0]  apply_index;
  logic [2:0]  apply_operation;
  logic [31:0] apply_amount;
  logic [31:0] apply_base;
  logic [31:0] apply_result;
  logic [2:0]  merge_source;
  logic [31:0] merge_request;

  always_comb begin
    apply_index = counter_in_request[31:27];
    apply_operation = counter_in_request[26:24];
    apply_amount = {8'h00, counter_in_request[23:0]};
    // Let a register write on the same counter land before the release
    apply_base = counter_write_valid && counter_write_index == apply_index ?
                 counter_write_data : counters[apply_index];
    case (apply_operation)
      3'd1:    apply_result = apply_base + apply_amount;
      3'd2:    apply_result = apply_base - apply_amount;
      default: apply_result = apply_base;
    endcase

    merge_source = '0;
    merge_request = '0;
    for (int n = 0; n < ENGINES; n++)
      if (middle_valid[n]) begin
        merge_source = merge_source | 3'(n);
        merge_request = merge_request | middle_request[n];
      end
  end

  always @(posedge core_clk) begin
    counter_in_source <= merge_source;
    counter_in_request <= merge_request;
    offset_source <= counter_in_source;
    offset_value <= apply_base;
    offset_pipe_source <= offset_source;
    offset_pipe_value <= offset_value;
    for (int n = 0; n < ENGINES; n++) offset_out_data[n] <= offset_pipe_value;

    if (core_reset) begin
      for (int i = 0; i < COUNTERS; i++) counters[i] <= '0;
      counter_in_valid <= 1'b0;
      offset_valid <= 1'b0;
      offset_pipe_valid <= 1'b0;
      offset_out_valid <= '0;
    end else begin
      if (counter_write_valid) counters[counter_write_index] <= counter_write_data;
      if (counter_in_valid) counters[apply_index] <= apply_result;
      counter_in_valid <= |middle_valid;
      offset_valid <= counter_in_valid;
      offset_pipe_valid <= offset_valid;
      for (int n = 0; n < ENGINES; n++)
        offset_out_valid[n] <= offset_pipe_valid && offset_pipe_source == 3'(n);
    end
  end

  // Read and write the registers
  logic        ordered_idle;
  logic        table_full;
  logic [31:0] register_value;
  logic        axi_step;
  logic        write_step;
  logic        read_step;
  logic [9:0]  write_word;

  // An ordered primitive taken at pa_* keeps ORDERED_IDLE low from the edge that
  // takes it, also while it waits in the input buffer.
  logic buffer_ordered;

  assign buffer_ordered = (buffer_count != 0 && buffer[0][111]) ||
                          (buffer_count == 2 && buffer[1][111]);
  assign ordered_idle = unretired == 0 && !buffer_ordered && release_valid == 0 &&
                        middle_valid == 0 && !counter_in_valid;
  assign table_full = unretired == 9'(TABLE_DEPTH);
  // The toggle and its core copy differ only in the core cycle that starts at an
  // axi_clk edge, whichever parity the core reset was released on.
  assign axi_step = toggle ^ phase_copy;
  assign write_step = axi_step && aw_held && w_held && !b_valid;
  assign read_step = axi_step && read_busy;
  assign write_word = aw_addr[11:2];

  always_comb begin
    automatic logic [9:0] word = ar_addr[11:2];
    register_value = '0;
    case (word) inside
      10'h000: register_value = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};
      10'h001: register_value = {24'h0, enable};
      10'h002: register_value = {16'h0, almost_full, 6'h0, table_full, ordered_idle};
      10'h003: register_value = {24'h0, error_bits};
      10'h004: register_value = retired;
      10'h005: register_value = accepted;
      [10'h010:10'h017]: register_value = {8'h00, owner_row[word[2:0]]};
      [10'h020:10'h03F]: register_value = counters[word[4:0]];
      default: register_value = '0;
    endcase
  end

  // Apply writes and sample reads at the AXI step
  always @(posedge core_clk) begin
    automatic logic full_write = w_strb == 4'hF;
    automatic logic [7:0] errors_kept = error_bits;

    phase_copy <= toggle;
    if (core_reset) begin
      enable <= 8'hFF;
      for (int r = 0; r < 8; r++) owner_row[r] <= owner_row_reset(r);
      error_bits <= '0;
      tag_error_flag <= '0;
      counter_write_valid <= 1'b0;
      write_ok <= 1'b0;
      read_ok <= 1'b0;
      read_sample <= '0;
    end else begin
      counter_write_valid <= 1'b0;
      // Register the slices' tag errors, so that ERROR is set one edge after the
      // token reaches the slice.
      tag_error_flag <= tag_error_now;
      if (write_step) begin
        write_ok <= full_write;
        if (full_write)
          case (write_word) inside
            10'h001: enable <= w_data[7:0];
            10'h003: errors_kept = error_bits & ~w_data[7:0];
            [10'h010:10'h017]: owner_row[write_word[2:0]] <= w_data[23:0];
            [10'h020:10'h03F]: begin
              counter_write_valid <= 1'b1;
              counter_write_index <= write_word[4:0];
              counter_write_data <= w_data;
            end
            default: ;
          endcase
      end
      error_bits <= errors_kept | tag_error_flag;
      if (read_step) begin
        read_sample <= register_value;
        read_ok <= 1'b1;
      end
    end
  end

  // Execute a held write only while no response waits, and hold one read until
  // its data are taken.
  always @(posedge axi_clk) begin
    automatic logic execute = aw_held && w_held && !b_valid;
    automatic logic aw_take = s_axi_awvalid && s_axi_awready;
    automatic logic w_take = s_axi_wvalid && s_axi_wready;
    automatic logic ar_take = s_axi_arvalid && s_axi_arready;
    automatic logic aw_next = execute ? 1'b0 : aw_held || aw_take;
    automatic logic w_next = execute ? 1'b0 : w_held || w_take;
    automatic logic r_next = read_busy || (r_valid && !s_axi_rready);
    automatic logic read_next = !read_busy && ar_take;

    toggle <= !toggle;
    if (aw_take) aw_addr <= s_axi_awaddr;
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) ar_addr <= s_axi_araddr;
    if (read_busy) begin
      r_data <= read_sample;
      r_resp <= read_ok ? OKAY : SLVERR;
    end
    if (execute) b_resp <= write_ok ? OKAY : SLVERR;

    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
      read_busy <= 1'b0;
      r_valid <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_held <= aw_next;
      w_held <= w_next;
      b_valid <= execute || (b_valid && !s_axi_bready);
      read_busy <= read_next;
      r_valid <= r_next;
      awready_q <= !aw_next;
      wready_q <= !w_next;
      arready_q <= !(read_next || r_next);
    end
  end

  // Drive the outputs
  assign pa_ready = ready_q && core_sync;
  assign s_axi_awready = awready_q && axi_sync && !core_seen;
  assign s_axi_wready = wready_q && axi_sync && !core_seen;
  assign s_axi_arready = arready_q && axi_sync && !core_seen;
  assign s_axi_bvalid = b_valid;
  assign s_axi_bresp = b_resp;
  assign s_axi_rvalid = r_valid;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = r_resp;
  assign scan_out = '0;

endmodule
