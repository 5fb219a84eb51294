// Primitive distributor testbench

`timescale 1ns/1ps

module primdist_tb;

  localparam int ENGINES = 8;
  localparam int ORQ_DEPTH = 8;
  localparam int WORK_CREDITS = 8;
  localparam int CREDIT_WAIT = 16;
  localparam int ENGINE_COUNTERS = 28;
  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 20;
  localparam longint NEVER = 64'sd1 << 60;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_RETIRED = 12'h010;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h014;
  localparam logic [11:0] ADDR_OWNER_ROW = 12'h040;
  localparam logic [11:0] ADDR_COUNTER = 12'h080;
  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};

  localparam int BOX_MIXED = 0;
  localparam int BOX_SINGLE_TILE = 1;
  localparam int BOX_LARGE = 2;
  localparam int BOX_ONE_ENGINE = 3;

  localparam int ORDER_NONE = 0;
  localparam int ORDER_ONE_IN_TEN = 1;
  localparam int ORDER_ALL = 2;
  localparam int ORDER_PERCENT = 3;

  // Generate both clocks
  logic   core_clk;
  logic   axi_clk;
  longint cycle;
  real    period_ns;

  initial begin
    int high_ps, low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.06667;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #(low_ps * 0.001);
      cycle = cycle + 1;
      axi_clk = cycle % 2 == 0;
      core_clk = 1'b1;
      #(high_ps * 0.001);
      core_clk = 1'b0;
    end
  end

  // Share the inputs
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         pa_valid;
  logic [127:0] pa_desc;
  logic [7:0]   wk_credit;
  logic [7:0]   rq_valid;
  logic [47:0]  rq_data [ENGINES];
  logic         s_axi_awvalid;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bready;
  logic         s_axi_arvalid;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rready;
  logic         scan_en;
  logic [15:0]  scan_in;

  // Collect both sides' outputs
  wire         dut_pa_ready, model_pa_ready;
  wire [7:0]   dut_wk_valid, model_wk_valid;
  wire [63:0]  dut_wk_data [ENGINES];
  wire [63:0]  model_wk_data [ENGINES];
  wire [7:0]   dut_rq_credit, model_rq_credit;
  wire [7:0]   dut_of_valid, model_of_valid;
  wire [31:0]  dut_of_data [ENGINES];
  wire [31:0]  model_of_data [ENGINES];
  wire         dut_awready, model_awready;
  wire         dut_wready, model_wready;
  wire         dut_bvalid, model_bvalid;
  wire [1:0]   dut_bresp, model_bresp;
  wire         dut_arready, model_arready;
  wire         dut_rvalid, model_rvalid;
  wire [31:0]  dut_rdata, model_rdata;
  wire [1:0]   dut_rresp, model_rresp;
  wire [15:0]  dut_scan_out, model_scan_out;


  // Control the run
  string test_name;
  int    seed;
  int    errors;
  bit    judging;
  bit    reset_checks;
  logic [63:0] random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s: %s", cycle, test_name, message);
  endfunction

  // Schedule the resets
  longint core_fall_at, core_rise_at, axi_fall_at, axi_rise_at;
  longint core_release;
  longint core_fell = -1;
  longint axi_release;
  int     skew [ENGINES];
  int     noise_percent;

  // Model the engines
  typedef struct {
    int          ordinal;
    logic [15:0] tag;
    logic [4:0]  counter;
    logic [2:0]  operation;
    logic [23:0] amount;
    longint      taken;
    bit          bad;
  } request_t;

  bit       engine_up [ENGINES];
  longint   engine_release [ENGINES];
  longint   grant_from [ENGINES];
  int       credits_owed [ENGINES];
  int       rq_credits [ENGINES];
  request_t to_send [ENGINES][$];
  request_t in_flight [ENGINES][$];
  bit       stall_engine [ENGINES];
  int       stall_percent;
  bit       hold_credits [ENGINES];
  bit       hold_requests [ENGINES];
  longint   request_at [ENGINES];
  bit       bad_tag_next [ENGINES];
  int       counter_limit;
  longint   credits_driven [ENGINES];
  longint   items_seen [ENGINES];
  longint   credit_history [ENGINES][HISTORY];
  longint   rq_granted [ENGINES];
  longint   rq_granted_history [ENGINES][HISTORY];
  longint   released_count [ENGINES];
  longint   last_item_cycle [ENGINES];

  // Track primitives since the core reset
  typedef struct {
    longint      accepted;
    logic [63:0] item;
    logic [7:0]  owners;
    int          ordinal;
  } primitive_t;

  typedef struct {
    int          primitive_index;
    logic [7:0]  owners;
    logic [7:0]  answered;
    longint      taken [ENGINES];
    longint      released [ENGINES];
    longint      first_seen;
    longint      last_release;
    int          last_engine;
  } ordered_t;

  primitive_t primitives [$];
  ordered_t   ordered [$];
  int         expected [ENGINES][$];
  int         api_next;
  longint     first_take_after_reset;

  // Shadow the registers
  typedef struct {
    longint      apply;
    int          index;
    logic [31:0] value;
  } counter_write_t;

  logic [7:0]     shadow_enable;
  logic [23:0]    shadow_owner [8];
  logic [31:0]    shadow_counter [32];
  counter_write_t counter_writes [$];

  // Feed the descriptors
  bit           source_on;
  int           source_percent;
  int           order_mode;
  int           order_percent;
  int           box_mode;
  int           box_engine;
  logic [127:0] directed [$];
  bit           pa_pending;
  logic [127:0] pa_next;
  int           group_position;
  int           group_ordered_at;
  logic [14:0]  draw_id;
  logic [31:0]  batch_pointer;

  // Master the AXI4-Lite port
  bit          wr_busy, wr_lost, wr_aw_done, wr_w_done;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  longint      wr_aw_from, wr_w_from, wr_aw_edge, wr_w_edge, wr_resp_cycle;
  logic [1:0]  wr_resp;
  bit          wr_shadow;
  bit          rd_busy, rd_lost, rd_ar_done;
  logic [11:0] rd_addr;
  longint      rd_from, rd_ar_edge;
  logic [31:0] rd_data;
  logic [1:0]  rd_resp;
  int          bready_percent;
  int          rready_percent;
  bit          background_axi;
  int          foreground;

  // Collect the figures
  bit     measuring;
  longint window_from, window_to, window_takes;
  int     rotation_max, rotation_samples;
  int     visible_max, visible_samples;

  // Place the design and the model
  primdist dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .pa_valid(pa_valid),
    .pa_desc(pa_desc),
    .pa_ready(dut_pa_ready),
    .e0_wk_valid(dut_wk_valid[0]),
    .e0_wk_data(dut_wk_data[0]),
    .e0_wk_credit(wk_credit[0]),
    .e0_rq_valid(rq_valid[0]),
    .e0_rq_data(rq_data[0]),
    .e0_rq_credit(dut_rq_credit[0]),
    .e0_of_valid(dut_of_valid[0]),
    .e0_of_data(dut_of_data[0]),
    .e1_wk_valid(dut_wk_valid[1]),
    .e1_wk_data(dut_wk_data[1]),
    .e1_wk_credit(wk_credit[1]),
    .e1_rq_valid(rq_valid[1]),
    .e1_rq_data(rq_data[1]),
    .e1_rq_credit(dut_rq_credit[1]),
    .e1_of_valid(dut_of_valid[1]),
    .e1_of_data(dut_of_data[1]),
    .e2_wk_valid(dut_wk_valid[2]),
    .e2_wk_data(dut_wk_data[2]),
    .e2_wk_credit(wk_credit[2]),
    .e2_rq_valid(rq_valid[2]),
    .e2_rq_data(rq_data[2]),
    .e2_rq_credit(dut_rq_credit[2]),
    .e2_of_valid(dut_of_valid[2]),
    .e2_of_data(dut_of_data[2]),
    .e3_wk_valid(dut_wk_valid[3]),
    .e3_wk_data(dut_wk_data[3]),
    .e3_wk_credit(wk_credit[3]),
    .e3_rq_valid(rq_valid[3]),
    .e3_rq_data(rq_data[3]),
    .e3_rq_credit(dut_rq_credit[3]),
    .e3_of_valid(dut_of_valid[3]),
    .e3_of_data(dut_of_data[3]),
    .e4_wk_valid(dut_wk_valid[4]),
    .e4_wk_data(dut_wk_data[4]),
    .e4_wk_credit(wk_credit[4]),
    .e4_rq_valid(rq_valid[4]),
    .e4_rq_data(rq_data[4]),
    .e4_rq_credit(dut_rq_credit[4]),
    .e4_of_valid(dut_of_valid[4]),
    .e4_of_data(dut_of_data[4]),
    .e5_wk_valid(dut_wk_valid[5]),
    .e5_wk_data(dut_wk_data[5]),
    .e5_wk_credit(wk_credit[5]),
    .e5_rq_valid(rq_valid[5]),
    .e5_rq_data(rq_data[5]),
    .e5_rq_credit(dut_rq_credit[5]),
    .e5_of_valid(dut_of_valid[5]),
    .e5_of_data(dut_of_data[5]),
    .e6_wk_valid(dut_wk_valid[6]),
    .e6_wk_data(dut_wk_data[6]),
    .e6_wk_credit(wk_credit[6]),
    .e6_rq_valid(rq_valid[6]),
    .e6_rq_data(rq_data[6]),
    .e6_rq_credit(dut_rq_credit[6]),
    .e6_of_valid(dut_of_valid[6]),
    .e6_of_data(dut_of_data[6]),
    .e7_wk_valid(dut_wk_valid[7]),
    .e7_wk_data(dut_wk_data[7]),
    .e7_wk_credit(wk_credit[7]),
    .e7_rq_valid(rq_valid[7]),
    .e7_rq_data(rq_data[7]),
    .e7_rq_credit(dut_rq_credit[7]),
    .e7_of_valid(dut_of_valid[7]),
    .e7_of_data(dut_of_data[7]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(dut_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(dut_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(dut_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(dut_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(dut_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(dut_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(dut_rdata),
    .s_axi_rresp(dut_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  primdist_model model (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .pa_valid(pa_valid),
    .pa_desc(pa_desc),
    .pa_ready(model_pa_ready),
    .e0_wk_valid(model_wk_valid[0]),
    .e0_wk_data(model_wk_data[0]),
    .e0_wk_credit(wk_credit[0]),
    .e0_rq_valid(rq_valid[0]),
    .e0_rq_data(rq_data[0]),
    .e0_rq_credit(model_rq_credit[0]),
    .e0_of_valid(model_of_valid[0]),
    .e0_of_data(model_of_data[0]),
    .e1_wk_valid(model_wk_valid[1]),
    .e1_wk_data(model_wk_data[1]),
    .e1_wk_credit(wk_credit[1]),
    .e1_rq_valid(rq_valid[1]),
    .e1_rq_data(rq_data[1]),
    .e1_rq_credit(model_rq_credit[1]),
    .e1_of_valid(model_of_valid[1]),
    .e1_of_data(model_of_data[1]),
    .e2_wk_valid(model_wk_valid[2]),
    .e2_wk_data(model_wk_data[2]),
    .e2_wk_credit(wk_credit[2]),
    .e2_rq_valid(rq_valid[2]),
    .e2_rq_data(rq_data[2]),
    .e2_rq_credit(model_rq_credit[2]),
    .e2_of_valid(model_of_valid[2]),
    .e2_of_data(model_of_data[2]),
    .e3_wk_valid(model_wk_valid[3]),
    .e3_wk_data(model_wk_data[3]),
    .e3_wk_credit(wk_credit[3]),
    .e3_rq_valid(rq_valid[3]),
    .e3_rq_data(rq_data[3]),
    .e3_rq_credit(model_rq_credit[3]),
    .e3_of_valid(model_of_valid[3]),
    .e3_of_data(model_of_data[3]),
    .e4_wk_valid(model_wk_valid[4]),
    .e4_wk_data(model_wk_data[4]),
    .e4_wk_credit(wk_credit[4]),
    .e4_rq_valid(rq_valid[4]),
    .e4_rq_data(rq_data[4]),
    .e4_rq_credit(model_rq_credit[4]),
    .e4_of_valid(model_of_valid[4]),
    .e4_of_data(model_of_data[4]),
    .e5_wk_valid(model_wk_valid[5]),
    .e5_wk_data(model_wk_data[5]),
    .e5_wk_credit(wk_credit[5]),
    .e5_rq_valid(rq_valid[5]),
    .e5_rq_data(rq_data[5]),
    .e5_rq_credit(model_rq_credit[5]),
    .e5_of_valid(model_of_valid[5]),
    .e5_of_data(model_of_data[5]),
    .e6_wk_valid(model_wk_valid[6]),
    .e6_wk_data(model_wk_data[6]),
    .e6_wk_credit(wk_credit[6]),
    .e6_rq_valid(rq_valid[6]),
    .e6_rq_data(rq_data[6]),
    .e6_rq_credit(model_rq_credit[6]),
    .e6_of_valid(model_of_valid[6]),
    .e6_of_data(model_of_data[6]),
    .e7_wk_valid(model_wk_valid[7]),
    .e7_wk_data(model_wk_data[7]),
    .e7_wk_credit(wk_credit[7]),
    .e7_rq_valid(rq_valid[7]),
    .e7_rq_data(rq_data[7]),
    .e7_rq_credit(model_rq_credit[7]),
    .e7_of_valid(model_of_valid[7]),
    .e7_of_data(model_of_data[7]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(model_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(model_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(model_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(model_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(model_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(model_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(model_rdata),
    .s_axi_rresp(model_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(model_scan_out)
  );

  // Build descriptors and owner masks
  function automatic logic [127:0] make_descriptor(bit is_ordered);
    logic [15:0] x0, y0, x1, y1;
    int width, height, kind;

    if (box_mode == BOX_ONE_ENGINE) return engine_descriptor(box_engine, is_ordered);
    kind = below(100);

    // Keep the box inside one tile
    if (box_mode == BOX_SINGLE_TILE) begin
      x0 = 16'(64 * below(64) + below(32));
      y0 = 16'(64 * below(64) + below(32));
      x1 = x0 + 16'(below(32));
      y1 = y0 + 16'(below(32));
    end else begin
      // Place the corner, now and then at the far end of the range
      x0 = 16'(1 + below(4095));
      y0 = 16'(1 + below(4095));
      if (kind < 3) begin
        x0 = 16'(65535 - below(300));
        y0 = 16'(65535 - below(300));
      end
      // Pick a size from one pixel to the whole range
      if (box_mode == BOX_LARGE) kind = 60 + below(40);
      if (kind < 8) begin
        width = 0;
        height = 0;
      end else if (kind < 40) begin
        width = below(64);
        height = below(64);
      end else if (kind < 70) begin
        width = 64 + below(448);
        height = 64 + below(448);
      end else if (kind < 88) begin
        width = 512 + below(1536);
        height = 256 + below(1024);
      end else if (kind < 97) begin
        width = below(16384);
        height = below(16384);
      end else begin
        width = -1;
        height = below(200);
        if (chance(50)) begin
          height = -1;
          width = below(200);
        end
      end
      x1 = x0 + 16'(width);
      y1 = y0 + 16'(height);
      if (x1 < x0) x1 = 16'hFFFF;
      if (y1 < y0) y1 = 16'hFFFF;

      // Make an empty box with its far corner before its near one
      if (width < 0) x1 = x0 - 16'd1 - 16'(below(int'(x0)));
      if (height < 0) y1 = y0 - 16'd1 - 16'(below(int'(y0)));
    end

    return pack_descriptor(x0, y0, x1, y1, is_ordered);
  endfunction

  function automatic logic [127:0] pack_descriptor(logic [15:0] x0, logic [15:0] y0,
                                                   logic [15:0] x1, logic [15:0] y1,
                                                   bit is_ordered);
    if (chance(5)) draw_id = draw_id + 15'd1;
    batch_pointer = batch_pointer + 32'(16 + below(64));
    return {16'(random32()), is_ordered, draw_id, batch_pointer, y1, x1, y0, x0};
  endfunction

  // Find a tile of the engine, from a random row and column on
  function automatic bit engine_tile(int engine, output int column, output int row);
    int row_start = below(64);
    int column_start = below(8);
    for (int i = 0; i < 64; i++) begin
      row = (row_start + i) % 64;
      for (int j = 0; j < 8; j++) begin
        automatic int c = (column_start + j) % 8;
        if (shadow_owner[row % 8][3 * c +: 3] == 3'(engine)) begin
          column = 8 * below(8) + c;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [127:0] engine_descriptor(int engine, bit is_ordered);
    int column, row;
    logic [15:0] x0, y0;
    if (!engine_tile(engine, column, row)) fail($sformatf("engine %0d owns no tile", engine));
    x0 = 16'(64 * column + below(32));
    y0 = 16'(64 * row + below(32));
    return pack_descriptor(x0, y0, x0 + 16'(below(32)), y0 + 16'(below(32)), is_ordered);
  endfunction

  // Put the far corner before the near one, so that no engine hits the box
  function automatic logic [127:0] empty_descriptor(bit is_ordered);
    logic [15:0] x0 = 16'(64 + below(4000));
    logic [15:0] y0 = 16'(below(4000));
    return pack_descriptor(x0, y0, x0 - 16'(1 + below(64)), y0 + 16'(below(64)), is_ordered);
  endfunction

  function automatic logic [7:0] owners_of(logic [127:0] desc);
    logic [7:0] owners;
    int first_column, last_column, first_row, last_row;

    owners = '0;
    if (desc[47:32] < desc[15:0] || desc[63:48] < desc[31:16]) return owners;
    first_column = int'(desc[15:6]);
    last_column = int'(desc[47:38]);
    first_row = int'(desc[31:22]);
    last_row = int'(desc[63:54]);
    for (int c = first_column; c <= last_column && c < first_column + 8; c++)
      for (int r = first_row; r <= last_row && r < first_row + 8; r++)
        owners[shadow_owner[r % 8][3 * (c % 8) +: 3]] = 1'b1;
    return owners & shadow_enable;
  endfunction

  function automatic logic [23:0] default_owner_row(int row);
    logic [23:0] value;
    for (int c = 0; c < 8; c++) value[3 * c +: 3] = 3'((c + 3 * row) % 8);
    return value;
  endfunction

  function automatic bit next_is_ordered();
    case (order_mode)
      ORDER_ALL: return 1'b1;
      ORDER_PERCENT: return chance(order_percent);
      ORDER_ONE_IN_TEN: begin
        if (group_position == 0) group_ordered_at = below(10);
        group_position = (group_position + 1) % 10;
        return (group_position + 9) % 10 == group_ordered_at;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_axi_edge(longint edge_number);
    return edge_number % 2 == 0;
  endfunction

  function automatic longint next_axi_edge(longint after);
    return is_axi_edge(after + 1) ? after + 1 : after + 2;
  endfunction

  // Forget the core domain at a reset
  function automatic void core_reset_asserted();
    primitives.delete();
    ordered.delete();
    api_next = 0;
    counter_writes.delete();
    directed.delete();
    shadow_enable = 8'hFF;
    for (int r = 0; r < 8; r++) shadow_owner[r] = default_owner_row(r);
    for (int i = 0; i < 32; i++) shadow_counter[i] = '0;
    for (int n = 0; n < ENGINES; n++) begin
      expected[n].delete();
      to_send[n].delete();
      in_flight[n].delete();
      engine_up[n] = 1'b0;
      engine_release[n] = NEVER;
      credits_owed[n] = 0;
      rq_credits[n] = 0;
      request_at[n] = -1;
      bad_tag_next[n] = 1'b0;
    end
    for (int n = 0; n < ENGINES; n++) begin
      rq_granted[n] = 0;
      released_count[n] = 0;
    end
    core_release = NEVER;
    first_take_after_reset = -1;
  endfunction

  function automatic void abort_axi();
    if (wr_busy) wr_lost = 1'b1;
    if (rd_busy) rd_lost = 1'b1;
    wr_busy = 1'b0;
    rd_busy = 1'b0;
  endfunction

  // Apply this cycle's reset edges
  function automatic void apply_resets();
    if (cycle == core_fall_at) begin
      core_rst_n = 1'b0;
      core_fell = cycle;
      core_reset_asserted();
    end
    if (cycle == core_rise_at) begin
      core_rst_n = 1'b1;
      core_release = cycle + 2;
      for (int n = 0; n < ENGINES; n++)
        engine_release[n] = core_release + skew[n] > core_fall_at + 1 ?
                            core_release + skew[n] : core_fall_at + 1;
    end
    if (cycle == axi_fall_at) begin
      axi_rst_n = 1'b0;
      axi_release = NEVER;
      abort_axi();
    end
    if (cycle == axi_rise_at) begin
      axi_rst_n = 1'b1;
      axi_release = next_axi_edge(cycle) + 2;
    end
  endfunction

  // Compare the design with the model
  function automatic void compare(string port, int engine, logic [63:0] dut_value,
                                  logic [63:0] model_value);
    if (dut_value !== model_value) begin
      if (engine >= 0) port = $sformatf("e%0d_%s", engine, port);
      fail($sformatf("%s dut %0h model %0h", port, dut_value, model_value));
    end
  endfunction

  function automatic void compare_outputs();
    compare("pa_ready", -1, 64'(dut_pa_ready), 64'(model_pa_ready));
    for (int n = 0; n < ENGINES; n++) begin
      compare("wk_valid", n, 64'(dut_wk_valid[n]), 64'(model_wk_valid[n]));
      if (dut_wk_valid[n] && model_wk_valid[n])
        compare("wk_data", n, dut_wk_data[n], model_wk_data[n]);
      compare("rq_credit", n, 64'(dut_rq_credit[n]), 64'(model_rq_credit[n]));
      compare("of_valid", n, 64'(dut_of_valid[n]), 64'(model_of_valid[n]));
      if (dut_of_valid[n] && model_of_valid[n])
        compare("of_data", n, 64'(dut_of_data[n]), 64'(model_of_data[n]));
    end
    compare("s_axi_awready", -1, 64'(dut_awready), 64'(model_awready));
    compare("s_axi_wready", -1, 64'(dut_wready), 64'(model_wready));
    compare("s_axi_arready", -1, 64'(dut_arready), 64'(model_arready));
    compare("s_axi_bvalid", -1, 64'(dut_bvalid), 64'(model_bvalid));
    if (dut_bvalid && model_bvalid) compare("s_axi_bresp", -1, 64'(dut_bresp), 64'(model_bresp));
    compare("s_axi_rvalid", -1, 64'(dut_rvalid), 64'(model_rvalid));
    if (dut_rvalid && model_rvalid) begin
      compare("s_axi_rdata", -1, 64'(dut_rdata), 64'(model_rdata));
      compare("s_axi_rresp", -1, 64'(dut_rresp), 64'(model_rresp));
    end
  endfunction

  // Keep every port quiet in reset
  function automatic void check_reset_quiet();
    bit core_quiet = !core_rst_n || cycle <= core_release;
    bit core_seen = cycle >= next_axi_edge(core_fell) + 2 &&
                    (core_release == NEVER || cycle < next_axi_edge(core_release) + 2);
    bit axi_quiet = !axi_rst_n || cycle < axi_release + 2 || core_seen;
    if (core_quiet && dut_pa_ready) fail("pa_ready high while the core domain is in reset");
    if (core_quiet && dut_rq_credit != 0)
      fail($sformatf("rq_credit %b while the core domain is in reset", dut_rq_credit));
    if (axi_quiet && (dut_awready || dut_wready || dut_arready))
      fail($sformatf("AXI ready %b%b%b while a domain is in reset",
                     dut_awready, dut_wready, dut_arready));
  endfunction

  // Drive this cycle's inputs
  function automatic void drive_inputs();
    if (!pa_pending && directed.size() != 0) begin
      pa_next = directed.pop_front();
      pa_pending = 1'b1;
    end else if (!pa_pending && source_on && chance(source_percent)) begin
      pa_next = make_descriptor(next_is_ordered());
      pa_pending = 1'b1;
    end
    pa_valid = pa_pending;
    if (pa_pending) pa_desc = pa_next;

    for (int n = 0; n < ENGINES; n++) begin
      automatic bit stalled = stall_engine[n] && chance(stall_percent);
      wk_credit[n] = 1'b0;
      rq_valid[n] = 1'b0;
      if (!core_rst_n && noise_percent != 0) begin
        wk_credit[n] = chance(noise_percent);
        rq_valid[n] = chance(noise_percent);
        rq_data[n] = {16'(random32()), 32'(random32())};
      end
      if (!engine_up[n] && cycle >= engine_release[n]) begin
        engine_up[n] = 1'b1;
        credits_owed[n] = WORK_CREDITS;
        grant_from[n] = cycle + CREDIT_WAIT + (chance(50) ? 0 : below(4));
        rq_credits[n] = 0;
        rq_granted[n] = 0;
        released_count[n] = 0;
        credits_driven[n] = 0;
        items_seen[n] = 0;
        last_item_cycle[n] = -HISTORY;
      end
      if (!engine_up[n]) continue;
      if (!stalled && !hold_credits[n] && cycle >= grant_from[n] && credits_owed[n] > 0) begin
        wk_credit[n] = 1'b1;
        credits_owed[n]--;
        credits_driven[n]++;
      end
      if (!stalled && !hold_requests[n] && rq_credits[n] > 0 && to_send[n].size() > 0 &&
          (request_at[n] < 0 || cycle == request_at[n])) begin
        automatic request_t request = to_send[n].pop_front();
        request.taken = cycle + 1;
        rq_valid[n] = 1'b1;
        rq_data[n] = {request.tag, request.counter, request.operation, request.amount};
        rq_credits[n]--;
        in_flight[n].push_back(request);
        if (!request.bad) ordered[request.ordinal].taken[n] = request.taken;
        request_at[n] = -1;
      end else if (noise_percent != 0 && !rq_valid[n]) begin
        rq_data[n] = {16'(random32()), 32'(random32())};
      end
    end

    s_axi_awvalid = wr_busy && !wr_aw_done && cycle >= wr_aw_from;
    s_axi_awaddr = wr_addr;
    s_axi_wvalid = wr_busy && !wr_w_done && cycle >= wr_w_from;
    s_axi_wdata = wr_data;
    s_axi_wstrb = wr_strb;
    s_axi_bready = chance(bready_percent);
    s_axi_arvalid = rd_busy && !rd_ar_done && cycle >= rd_from;
    s_axi_araddr = rd_addr;
    s_axi_rready = chance(rready_percent);
    if (noise_percent != 0) begin
      s_axi_awprot = 3'(random32());
      s_axi_arprot = 3'(random32());
    end
  endfunction

  // Record an accepted primitive
  function automatic void accept_primitive(longint edge_number);
    primitive_t entry;
    logic [15:0] tag = 16'(primitives.size());

    entry.accepted = edge_number;
    entry.owners = owners_of(pa_desc);
    entry.item = {pa_desc[111], tag, pa_desc[110:96], pa_desc[95:64]};
    entry.ordinal = -1;
    if (pa_desc[111]) begin
      ordered_t order;
      order.primitive_index = primitives.size();
      order.owners = entry.owners;
      order.answered = '0;
      for (int n = 0; n < ENGINES; n++) begin
        order.taken[n] = NEVER;
        order.released[n] = NEVER;
      end
      order.first_seen = NEVER;
      order.last_release = NEVER;
      order.last_engine = -1;
      entry.ordinal = ordered.size();
      ordered.push_back(order);
    end
    for (int n = 0; n < ENGINES; n++)
      if (entry.owners[n]) expected[n].push_back(primitives.size());
    primitives.push_back(entry);
    pa_pending = 1'b0;
    if (first_take_after_reset < 0) first_take_after_reset = edge_number;
    if (measuring && edge_number > window_from) window_takes++;
    advance_api();
  endfunction

  function automatic void advance_api();
    while (api_next < ordered.size() && ordered[api_next].answered == ordered[api_next].owners)
      api_next++;
  endfunction

  // Note the handshakes at the next edge
  function automatic void take_transfers();
    longint edge_number = cycle + 1;

    if (pa_valid && dut_pa_ready) accept_primitive(edge_number);
    if (!is_axi_edge(edge_number)) return;
    if (s_axi_awvalid && dut_awready) begin
      wr_aw_done = 1'b1;
      wr_aw_edge = edge_number;
    end
    if (s_axi_wvalid && dut_wready) begin
      wr_w_done = 1'b1;
      wr_w_edge = edge_number;
    end
    if (wr_busy && wr_aw_done && wr_w_done && dut_bvalid && s_axi_bready) begin
      wr_busy = 1'b0;
      wr_resp = dut_bresp;
    end
    if (s_axi_arvalid && dut_arready) begin
      rd_ar_done = 1'b1;
      rd_ar_edge = edge_number;
    end
    if (rd_busy && rd_ar_done && dut_rvalid && s_axi_rready) begin
      rd_busy = 1'b0;
      rd_data = dut_rdata;
      rd_resp = dut_rresp;
    end
  endfunction

  // Apply counter writes in edge order
  function automatic void apply_counter_writes(longint up_to);
    while (counter_writes.size() > 0 && counter_writes[0].apply <= up_to) begin
      shadow_counter[counter_writes[0].index] = counter_writes[0].value;
      void'(counter_writes.pop_front());
    end
  endfunction

  function automatic void note_write_response();
    if (!(wr_busy && wr_aw_done && wr_w_done && dut_bvalid && wr_resp_cycle == NEVER)) return;
    wr_resp_cycle = cycle;
    if (wr_shadow && dut_bresp == OKAY && wr_addr >= ADDR_COUNTER && wr_addr < 12'h100)
      counter_writes.push_back('{apply: cycle, index: int'(wr_addr[6:2]), value: wr_data});
  endfunction

  // Take a work item
  function automatic void receive_item(int n);
    int index;
    primitive_t entry;
    longint accepted_edge;

    if (expected[n].size() == 0) begin
      fail($sformatf("e%0d_wk_valid with no work item expected (data %0h)", n, dut_wk_data[n]));
      return;
    end
    index = expected[n].pop_front();
    entry = primitives[index];
    accepted_edge = entry.accepted;
    if (dut_wk_data[n] !== entry.item)
      fail($sformatf("e%0d_wk_data %0h, expected %0h (tag %0d)", n, dut_wk_data[n], entry.item,
                     index));
    if (cycle < accepted_edge + 7)
      fail($sformatf("e%0d work item %0d visible %0d cycles after acceptance", n, index,
                     cycle - accepted_edge));
    // A credit driven in cycle c can release a read at edge c+3, seen in cycle c+4.
    if (cycle >= 4 && items_seen[n] + 1 > credit_history[n][(cycle - 4) % HISTORY])
      fail($sformatf("e%0d work item sent without a credit", n));

    // Count the primitive as one that found its port idle when every earlier item
    // for this engine was read by edge E+4 and a credit driven by cycle E+3 was
    // left for it, E being its acceptance edge.
    if (measuring && accepted_edge > window_from && cycle - accepted_edge < HISTORY - 8) begin
      automatic longint credits_before = credit_history[n][(accepted_edge + 3) % HISTORY];
      if (last_item_cycle[n] <= accepted_edge + 5 && credits_before - items_seen[n] >= 1) begin
        visible_samples++;
        if (cycle - accepted_edge > visible_max) visible_max = int'(cycle - accepted_edge);
      end
    end

    items_seen[n]++;
    last_item_cycle[n] = cycle;
    credits_owed[n]++;
    if (credits_owed[n] + (credits_driven[n] - items_seen[n]) > WORK_CREDITS)
      fail($sformatf("e%0d holds out more than %0d work credits", n, WORK_CREDITS));

    if (entry.ordinal >= 0) begin
      request_t request;
      if (cycle < ordered[entry.ordinal].first_seen) ordered[entry.ordinal].first_seen = cycle;
      request.ordinal = entry.ordinal;
      request.tag = entry.item[62:47];
      request.counter = 5'(below(counter_limit));
      request.operation = chance(70) ? 3'(1 + below(2)) : 3'(below(8));
      request.amount = chance(50) ? 24'(below(256)) : 24'(random32());
      request.taken = NEVER;
      request.bad = bad_tag_next[n];
      if (bad_tag_next[n]) begin
        request.tag = request.tag ^ 16'h8000;
        bad_tag_next[n] = 1'b0;
      end
      to_send[n].push_back(request);
    end
  endfunction

  // Find the edge at which slice 0 took the token on the rotation that released
  // ordinal j at slice n, and on the final rotation of ordinal j
  function automatic longint visit_at(int j, int n, longint released);
    return released - n;
  endfunction

  function automatic longint visit_edge(int j);
    return visit_at(j, ordered[j].last_engine, ordered[j].last_release);
  endfunction

  // Measure one token rotation
  //
  // Let j-1 and j be consecutive ordinals that engine n both owns. The final
  // rotation of j-1 starts with the master's load at edge L, so slice m
  // releases j-1 at L+1+m, and L is release(last owner) - 1 - last owner.
  // The master retires j-1 and loads j at L+9 when j is in the prefetch window
  // by cycle L+8, that is when j issued at or before L (its first work item is
  // visible 6 or more cycles after issue). Slice n then releases j at L+10+n
  // if its request was taken at the port by edge L+8+n. When slice n's release
  // of j-1 belongs to that final rotation as well, the two releases are one
  // rotation apart.
  function automatic void rotation_sample(int n, int j, longint released);
    longint load_edge;
    longint gap;
    if (j == 0 || !ordered[j - 1].owners[n] || !measuring) return;
    load_edge = visit_edge(j - 1) - 1;
    if (visit_at(j - 1, n, ordered[j - 1].released[n]) != load_edge + 1) return;
    if (ordered[j].first_seen == NEVER || ordered[j].first_seen - 6 > load_edge) return;
    if (ordered[j].taken[n] > load_edge + 8 + n) return;
    gap = visit_at(j, n, released) - visit_at(j - 1, n, ordered[j - 1].released[n]);
    rotation_samples++;
    if (gap > rotation_max) rotation_max = int'(gap);
    if (gap != 9)
      fail($sformatf("rotation of %0d cycles between ordinals %0d and %0d at engine %0d", gap,
                     j - 1, j, n));
  endfunction

  // Take an offset
  function automatic void receive_offset(int n);
    request_t request;
    longint released = cycle - 5;
    logic [31:0] value;
    int j;

    if (in_flight[n].size() == 0) begin
      fail($sformatf("e%0d_of_valid with no request outstanding", n));
      return;
    end
    request = in_flight[n].pop_front();
    if (request.bad) begin
      fail($sformatf("e%0d offset for a request whose tag the token never carries", n));
      return;
    end
    j = request.ordinal;
    if (released < request.taken + 2)
      fail($sformatf("e%0d offset %0d cycles after its request was taken", n,
                     cycle - request.taken));
    if (((visit_at(j, n, released) - core_release + 7) % 9 + 9) % 9 != 0)
      fail($sformatf("e%0d released at edge %0d, outside slice %0d's token phase", n,
                     released, n));
    if (j != api_next)
      fail($sformatf("e%0d released ordinal %0d before ordinal %0d retired", n, j, api_next));
    if (!ordered[j].owners[n] || ordered[j].answered[n])
      fail($sformatf("e%0d second offset for ordinal %0d", n, j));

    apply_counter_writes(released + 3);
    value = shadow_counter[request.counter];
    if (dut_of_data[n] !== value)
      fail($sformatf("e%0d_of_data %0h, expected %0h (counter %0d, ordinal %0d)", n,
                     dut_of_data[n], value, request.counter, j));
    case (request.operation)
      3'd1: shadow_counter[request.counter] = value + 32'(request.amount);
      3'd2: shadow_counter[request.counter] = value - 32'(request.amount);
      default: ;
    endcase

    ordered[j].answered[n] = 1'b1;
    ordered[j].released[n] = released;
    ordered[j].last_release = released;
    ordered[j].last_engine = n;
    released_count[n]++;
    rotation_sample(n, j, released);
    advance_api();
  endfunction

  // Match request credits to releases
  //
  // A request credit granted in cycle c answers a release at edge c-1 or earlier,
  // and that release's offset is seen by cycle c+4.
  function automatic void rq_credit_check(int n);
    if (cycle < 4 || cycle - 4 < engine_release[n]) return;
    if (rq_granted_history[n][(cycle - 4) % HISTORY] > ORQ_DEPTH + released_count[n])
      fail($sformatf("e%0d granted %0d request credits for %0d releases", n,
                     rq_granted_history[n][(cycle - 4) % HISTORY], released_count[n]));
  endfunction

  // React to this cycle's outputs
  function automatic void observe_outputs();
    note_write_response();
    for (int n = 0; n < ENGINES; n++) begin
      if (!engine_up[n]) continue;
      if (dut_rq_credit[n]) begin
        rq_credits[n]++;
        rq_granted[n]++;
      end
      if (dut_wk_valid[n]) receive_item(n);
      if (dut_of_valid[n]) receive_offset(n);
      rq_credit_check(n);
    end
    apply_counter_writes(cycle - 2);
    for (int n = 0; n < ENGINES; n++) begin
      credit_history[n][cycle % HISTORY] = credits_driven[n];
      rq_granted_history[n][cycle % HISTORY] = rq_granted[n];
    end
  endfunction

  // Run one core cycle
  event cycle_done;

  always @(negedge core_clk) begin
    apply_resets();
    #0.001;
    if (!judging && cycle >= core_release && core_release != NEVER) judging = 1'b1;
    if (cycle >= 2) reset_checks = 1'b1;
    if (judging) compare_outputs();
    if (reset_checks) check_reset_quiet();
    drive_inputs();
    take_transfers();
    observe_outputs();
    background_traffic();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) tick();
  endtask

  // Add background register traffic
  function automatic void background_traffic();
    longint soon = cycle + 1;
    if (!background_axi || foreground != 0) return;
    if (!wr_busy && chance(4)) begin
      case (below(6))
        0: start_write(ADDR_COUNTER + 12'(4 * (28 + below(4))), random32(), 4'hF, soon, soon);
        1: start_write(ADDR_COUNTER + 12'(4 * (28 + below(4))), random32(), 4'(below(15)),
                       soon + below(3), soon + below(3));
        2: begin
          automatic logic [11:0] quiet [5] = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_RETIRED,
                                              ADDR_ACCEPTED};
          start_write(quiet[below(5)], 32'h0, 4'hF, soon + below(2), soon + below(2));
        end
        3: start_write(ADDR_COUNTER + 12'(4 * (28 + below(4))), random32(), 4'hF, soon,
                       soon + below(4));
        4: start_write(chance(50) ? ADDR_ENABLE : ADDR_OWNER_ROW + 12'(4 * below(8)),
                       random32(), 4'(below(15)), soon, soon);
        default: start_write(12'(12'h100 + 4 * below(960)), random32(), 4'hF, soon + below(2),
                             soon);
      endcase
      wr_shadow = 1'b0;
    end
    if (!rd_busy && chance(6)) begin
      case (below(4))
        0: start_read(12'(4 * below(8)) | 12'(below(4)), soon);
        1: start_read(ADDR_OWNER_ROW + 12'(4 * below(8)), soon);
        2: start_read(ADDR_COUNTER + 12'(4 * below(32)), soon + below(2));
        default: start_read(12'(random32()), soon);
      endcase
    end
  endfunction

  // Start and wait for AXI transfers
  function automatic void start_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                      longint aw_from, longint w_from);
    wr_busy = 1'b1;
    wr_lost = 1'b0;
    wr_aw_done = 1'b0;
    wr_w_done = 1'b0;
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_aw_from = aw_from;
    wr_w_from = w_from;
    wr_aw_edge = NEVER;
    wr_w_edge = NEVER;
    wr_resp_cycle = NEVER;
    wr_shadow = 1'b1;
  endfunction

  function automatic void start_read(logic [11:0] addr, longint from);
    rd_busy = 1'b1;
    rd_lost = 1'b0;
    rd_ar_done = 1'b0;
    rd_addr = addr;
    rd_from = from;
    rd_ar_edge = NEVER;
  endfunction

  task automatic wait_write_idle();
    int waited = 0;
    while (wr_busy) begin
      tick();
      if (++waited > 2000) begin
        $display("BENCH FAIL: AXI write to %0h never completed", wr_addr);
        $finish;
      end
    end
  endtask

  task automatic wait_read_idle();
    int waited = 0;
    while (rd_busy) begin
      tick();
      if (++waited > 2000) begin
        $display("BENCH FAIL: AXI read of %0h never completed", rd_addr);
        $finish;
      end
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF, input int aw_delay = 0,
                           input int w_delay = 0);
    foreground++;
    wait_write_idle();
    start_write(addr, data, strb, cycle + 1 + aw_delay, cycle + 1 + w_delay);
    wait_write_idle();
    resp = wr_resp;
    foreground--;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    foreground++;
    wait_read_idle();
    start_read(addr, cycle + 1);
    wait_read_idle();
    data = rd_data;
    resp = rd_resp;
    foreground--;
  endtask

  task automatic claim_axi();
    foreground++;
    wait_write_idle();
    wait_read_idle();
  endtask

  function automatic void release_axi();
    foreground--;
  endfunction

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (wr_lost) fail($sformatf("write to %0h lost", addr));
    else if (resp != OKAY) fail($sformatf("write to %0h answered %0d", addr, resp));
    if (addr == ADDR_ENABLE) shadow_enable = data[7:0];
    if (addr >= ADDR_OWNER_ROW && addr < ADDR_OWNER_ROW + 12'h20)
      shadow_owner[addr[4:2]] = data[23:0];
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (rd_lost) fail($sformatf("read of %0h lost", addr));
    else if (resp != OKAY) fail($sformatf("read of %0h answered %0d", addr, resp));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== value) fail($sformatf("%s: register %0h reads %0h, expected %0h", what, addr,
                                       data, value));
  endtask

  // Set the engines to full rate
  function automatic void engines_full_rate();
    for (int n = 0; n < ENGINES; n++) begin
      stall_engine[n] = 1'b0;
      hold_credits[n] = 1'b0;
      hold_requests[n] = 1'b0;
    end
  endfunction

  function automatic bit settled();
    if (pa_pending || directed.size() != 0 || api_next != ordered.size()) return 1'b0;
    for (int n = 0; n < ENGINES; n++) begin
      if (expected[n].size() != 0 || to_send[n].size() != 0) return 1'b0;
      foreach (in_flight[n][i]) if (!in_flight[n][i].bad) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stop the source and let every item and request finish
  task automatic drain(string label);
    int waited = 0;
    logic [31:0] accepted_count;
    source_on = 1'b0;
    for (int n = 0; n < ENGINES; n++) begin
      hold_credits[n] = 1'b0;
      hold_requests[n] = 1'b0;
    end
    while (!settled()) begin
      tick();
      if (++waited > 30000) begin
        $display("BENCH FAIL: %s: drain did not finish (ordinal %0d of %0d, pending %0d)", label,
                 api_next, ordered.size(), pa_pending);
        for (int n = 0; n < ENGINES; n++)
          $display("  e%0d: %0d items expected, %0d requests to send, %0d in flight, %0d credits",
                   n, expected[n].size(), to_send[n].size(), in_flight[n].size(), rq_credits[n]);
        $finish;
      end
    end
    run_cycles(24);
    expect_register(ADDR_STATUS, 32'h1, {label, " drained STATUS"});
    accepted_count = 32'(primitives.size());
    expect_register(ADDR_ACCEPTED, accepted_count, {label, " ACCEPTED"});
    expect_register(ADDR_RETIRED, 32'(ordered.size()), {label, " RETIRED"});
    note($sformatf("%s drained: %0d primitives, %0d ordered", label, primitives.size(),
                   ordered.size()));
  endtask

  // Write engine counters while no request is outstanding
  task automatic write_counters_quietly(int count);
    if (!settled()) fail("counter write attempted with requests outstanding");
    repeat (count) write_register(ADDR_COUNTER + 12'(4 * below(ENGINE_COUNTERS)), random32());
  endtask

  // Schedule a reset
  task automatic core_reset(longint fall, int length);
    core_fall_at = fall;
    core_rise_at = fall + length;
  endtask

  task automatic axi_reset(longint fall, int length);
    axi_fall_at = fall;
    axi_rise_at = fall + length;
  endtask

  function automatic void random_skews(bit extremes);
    for (int n = 0; n < ENGINES; n++)
      skew[n] = extremes ? ((n % 2 == 0) ? -8 : 8) : below(17) - 8;
  endfunction

  task automatic wait_released();
    while (cycle <= core_fall_at || cycle <= axi_fall_at) tick();
    while (cycle < core_release + 40 || cycle < axi_release + 8) tick();
  endtask

  // Drive both resets high and then low before the first clock edge, so that the
  // synchronizers clear from any start state.
  task automatic initial_reset();
    core_reset(0, 8);
    axi_reset(0, 8);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tick();
    wait_released();
    note("out of reset");
  endtask

  // Open and close the window
  function automatic void open_window();
    measuring = 1'b1;
    window_from = cycle;
    window_takes = 0;
    rotation_max = 0;
    rotation_samples = 0;
    visible_max = 0;
    visible_samples = 0;
  endfunction

  function automatic void close_window();
    measuring = 1'b0;
    window_to = cycle;
  endfunction

  task automatic read_retired(output logic [31:0] count, output longint sampled);
    read_register(ADDR_RETIRED, count);
    sampled = rd_ar_edge;
  endtask

  function automatic void print_rate(string name, longint count, longint cycles);
    $display("FIGURE %s %0d.%0d", name, count * 100 / cycles, (count * 1000 / cycles) % 10);
  endfunction

  // Start the traffic
  function automatic void traffic(int order, int boxes, int percent);
    order_mode = order;
    box_mode = boxes;
    source_percent = percent;
    group_position = 0;
    source_on = 1'b1;
  endfunction

  function automatic void report_window_rotation();
    if (rotation_samples == 0) fail("no rotation sample in the window");
    $display("FIGURE rotation_cycles %0d", rotation_max);
    note($sformatf("%0d rotation samples", rotation_samples));
  endfunction

  // Run the sustained workload
  task automatic test_workload();
    logic [31:0] retired_start, retired_end;
    longint start_edge, end_edge;

    engines_full_rate();
    traffic(ORDER_ONE_IN_TEN, BOX_MIXED, 100);
    note("warm-up");
    run_cycles(600);
    read_retired(retired_start, start_edge);
    open_window();
    note("measurement window open");
    run_cycles(2500);
    close_window();
    read_retired(retired_end, end_edge);
    note("measurement window closed");

    $display("FIGURE window_from_ns %0d", int'(window_from * period_ns));
    $display("FIGURE window_to_ns %0d", int'(window_to * period_ns));
    $display("FIGURE broadcast_rate_pct %0d", window_takes * 100 / (window_to - window_from));
    report_window_rotation();
    if (visible_samples == 0) fail("no primitive found its port idle in the window");
    $display("FIGURE visible_cycles %0d", visible_max);
    if (visible_max > 8) fail($sformatf("visible_cycles %0d over the limit of 8", visible_max));
    print_rate("retire_rate_pct", retired_end - retired_start, end_edge - start_edge);
    drain("workload");
  endtask

  // Stall half of the engines
  task automatic test_stalls();
    int chosen = 0;
    engines_full_rate();
    stall_percent = 50;
    while (chosen < ENGINES / 2) begin
      automatic int n = below(ENGINES);
      if (!stall_engine[n]) begin
        stall_engine[n] = 1'b1;
        chosen++;
      end
    end
    note($sformatf("stalled engines %b", {stall_engine[7], stall_engine[6], stall_engine[5],
                   stall_engine[4], stall_engine[3], stall_engine[2], stall_engine[1],
                   stall_engine[0]}));
    traffic(ORDER_ONE_IN_TEN, BOX_MIXED, 100);
    run_cycles(600);
    open_window();
    run_cycles(3000);
    close_window();
    report_window_rotation();
    note($sformatf("intake rate %0d%%", window_takes * 100 / (window_to - window_from)));
    drain("stalls");
  endtask

  // Order every primitive
  task automatic test_all_ordered();
    logic [31:0] retired_start, retired_end, status;
    longint start_edge, end_edge;
    bit full_seen = 1'b0;

    engines_full_rate();
    traffic(ORDER_ALL, BOX_MIXED, 100);
    run_cycles(800);
    for (int i = 0; i < 6 && !full_seen; i++) begin
      read_register(ADDR_STATUS, status);
      full_seen = status[1];
    end
    if (!full_seen) fail("TABLE_FULL never read as set with every primitive ordered");
    read_retired(retired_start, start_edge);
    open_window();
    run_cycles(2000);
    close_window();
    read_retired(retired_end, end_edge);
    print_rate("retire_rate_pct", retired_end - retired_start, end_edge - start_edge);
    note($sformatf("intake rate %0d.%0d%%", window_takes * 100 / (window_to - window_from),
                   (window_takes * 1000 / (window_to - window_from)) % 10));
    drain("all_ordered");
  endtask

  // Time the retirements of single-owner ordinals
  task automatic measure_retirement(string figure, logic [7:0] owners);
    int first, last, count;
    longint span;

    run_cycles(800);
    first = api_next;
    open_window();
    run_cycles(2000);
    close_window();
    last = api_next - 1;
    count = last - first;
    if (count < 100) fail("too few ordered primitives retired in the window");
    for (int j = first; j <= last; j++)
      if (owners != 0 ? ordered[j].owners != owners : $countones(ordered[j].owners) != 1)
        fail($sformatf("ordinal %0d has owners %b", j, ordered[j].owners));
    span = visit_edge(last) - visit_edge(first);
    $display("FIGURE %s %0d.%0d", figure, span / count, (span * 10 / count) % 10);
    if (span != 9 * count)
      fail($sformatf("%s: %0d cycles for %0d retirements, expected 9 each", figure, span, count));
  endtask

  // Retire nine empty-mask entries between two token slots
  //
  // The token holds ordinal h until engine holder answers it. Behind h the
  // window fills with nine ordinals that no engine hits and then two that only
  // engine owner hits. When h comes back empty at the slot after load edge L,
  // the master retires h and the first empty entry at L+9 and one empty entry
  // at each of the next eight edges, so the owner's first ordinal is the head
  // at the slot of L+18 and its release follows at L+19+owner.
  task automatic empty_run_before_pair(int holder, int owner);
    int held;
    longint load_edge;

    note($sformatf("nine empty-mask ordinals behind one held by engine %0d, then two of engine %0d",
                   holder, owner));
    engines_full_rate();
    hold_requests[holder] = 1'b1;
    held = ordered.size();
    directed.push_back(engine_descriptor(holder, 1'b1));
    repeat (9) directed.push_back(empty_descriptor(1'b1));
    repeat (2) directed.push_back(engine_descriptor(owner, 1'b1));
    while (directed.size() != 0 || pa_pending) tick();
    run_cycles(60);
    if (api_next != held) fail("held ordinal retired before its request was sent");
    hold_requests[holder] = 1'b0;
    drain("empty-mask run");

    load_edge = visit_edge(held) - 1;
    for (int j = held + 1; j <= held + 9; j++)
      if (ordered[j].owners != 0) fail($sformatf("ordinal %0d has owners %b", j, ordered[j].owners));
    check_release(held + 10, owner, load_edge + 19 + owner);
    check_release(held + 11, owner, load_edge + 28 + owner);
  endtask

  function automatic void check_release(int j, int n, longint wanted);
    if (ordered[j].released[n] != wanted)
      fail($sformatf("ordinal %0d released by engine %0d at edge %0d, expected %0d", j, n,
                     ordered[j].released[n], wanted));
  endfunction

  // Give each ordered primitive one owner
  task automatic test_single_owner();
    engines_full_rate();
    box_engine = 5;
    note($sformatf("every ordered primitive owned by engine %0d alone", box_engine));
    traffic(ORDER_ALL, BOX_ONE_ENGINE, 100);
    measure_retirement("cycles_per_retired", 8'(1 << box_engine));
    drain("single_owner one engine");

    note("each ordered primitive owned by one engine drawn at random");
    traffic(ORDER_ALL, BOX_SINGLE_TILE, 100);
    measure_retirement("cycles_per_retired_random_owner", 8'h00);
    drain("single_owner random owner");

    empty_run_before_pair(2, 6);
  endtask

  // Time AXI transfers to one edge
  function automatic longint axi_edge_from(longint earliest);
    return is_axi_edge(earliest) ? earliest : earliest + 1;
  endfunction

  task automatic wait_for_cycle(longint target);
    while (cycle < target) tick();
  endtask

  function automatic void check_edge(string what, longint seen, longint wanted);
    if (seen != wanted) fail($sformatf("%s taken at edge %0d, expected %0d", what, seen, wanted));
  endfunction

  // Find slice n's next release edge
  function automatic longint slice_phase_edge(int n, longint earliest);
    longint t = earliest;
    while (((t - core_release + 7) % 9 + 9) % 9 != n) t++;
    return t;
  endfunction

  // Collide a write with a release
  task automatic test_collision();
    longint release_edge, write_edge;

    engines_full_rate();
    claim_axi();
    write_register(ADDR_COUNTER + 12'(4 * 3), 32'h100);
    shadow_counter[3] = 32'h100;
    run_cycles(4);

    note("ordered primitive for engine 0, request held");
    hold_requests[0] = 1'b1;
    pa_next = {16'h0, 1'b1, 15'h0123, 32'h00C0_FFEE, 16'd10, 16'd20, 16'd2, 16'd3};
    pa_pending = 1'b1;
    while (to_send[0].size() == 0) tick();
    to_send[0][0].counter = 5'd3;
    to_send[0][0].operation = 3'd1;
    to_send[0][0].amount = 24'h10;
    run_cycles(40);

    release_edge = slice_phase_edge(0, cycle + 12);
    while (!is_axi_edge(release_edge + 1)) release_edge = slice_phase_edge(0, release_edge + 1);
    write_edge = release_edge + 1;
    note($sformatf("release at edge %0d, counter write taken at edge %0d", release_edge,
                   write_edge));
    request_at[0] = release_edge - 3;
    hold_requests[0] = 1'b0;
    start_write(ADDR_COUNTER + 12'(4 * 3), 32'h1000, 4'hF, write_edge - 1, write_edge - 1);
    wait_for_cycle(release_edge + 5);
    if (!dut_of_valid[0])
      fail("offset for the colliding release not seen at release + 5");
    else if (dut_of_data[0] !== 32'h1000)
      fail($sformatf("colliding release returned %0h, expected 1000", dut_of_data[0]));
    wait_write_idle();
    check_edge("counter write address", wr_aw_edge, write_edge);
    check_edge("counter write data", wr_w_edge, write_edge);
    if (wr_resp != OKAY) fail("counter write answered SLVERR");
    run_cycles(4);
    expect_register(ADDR_COUNTER + 12'(4 * 3), 32'h1010, "counter after the collision");

    note("write and read of one register at one edge");
    write_edge = axi_edge_from(cycle + 4);
    start_write(ADDR_OWNER_ROW + 12'(4 * 5), 32'h00AB_CDEF, 4'hF, write_edge - 1, write_edge - 1);
    start_read(ADDR_OWNER_ROW + 12'(4 * 5), write_edge - 1);
    wait_write_idle();
    wait_read_idle();
    check_edge("OWNER_ROW[5] write", wr_aw_edge, write_edge);
    check_edge("OWNER_ROW[5] read", rd_ar_edge, write_edge);
    if (rd_data !== {8'h00, default_owner_row(5)})
      fail($sformatf("read beside the write returned %0h, expected the old value %0h", rd_data,
                     default_owner_row(5)));
    shadow_owner[5] = 24'hAB_CDEF;
    expect_register(ADDR_OWNER_ROW + 12'(4 * 5), 32'h00AB_CDEF, "OWNER_ROW[5] after the write");

    write_edge = axi_edge_from(cycle + 4);
    start_write(ADDR_COUNTER + 12'(4 * 7), 32'h7777, 4'hF, write_edge - 1, write_edge - 1);
    start_read(ADDR_COUNTER + 12'(4 * 7), write_edge - 1);
    wait_write_idle();
    wait_read_idle();
    if (rd_data !== 32'h0) fail($sformatf("counter read beside its write returned %0h", rd_data));
    shadow_counter[7] = 32'h7777;
    expect_register(ADDR_COUNTER + 12'(4 * 7), 32'h7777, "counter 7 after the write");
    write_register(ADDR_OWNER_ROW + 12'(4 * 5), {8'h00, default_owner_row(5)});
    release_axi();

    note("traffic after the collision");
    counter_limit = ENGINE_COUNTERS;
    traffic(ORDER_PERCENT, BOX_MIXED, 60);
    order_percent = 30;
    run_cycles(600);
    drain("collision");
  endtask

  // Check the register map
  task automatic test_registers();
    logic [31:0] data, retired_before, retired_after;
    logic [1:0] resp;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h060, 12'h07C,
                                   12'h100, 12'h400, 12'h800, 12'hFFC};
    longint write_edge;
    bit seen;

    engines_full_rate();
    claim_axi();
    note("reset values");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_ENABLE, 32'hFF, "ENABLE");
    expect_register(ADDR_STATUS, 32'h1, "STATUS");
    expect_register(ADDR_ERROR, 32'h0, "ERROR");
    expect_register(ADDR_RETIRED, 32'h0, "RETIRED");
    expect_register(ADDR_ACCEPTED, 32'h0, "ACCEPTED");
    for (int r = 0; r < 8; r++)
      expect_register(ADDR_OWNER_ROW + 12'(4 * r), {8'h00, default_owner_row(r)}, "OWNER_ROW");
    for (int i = 0; i < 32; i++) expect_register(ADDR_COUNTER + 12'(4 * i), 32'h0, "COUNTER");

    note("address bits 1:0 and unmapped addresses");
    expect_register(12'h005, 32'hFF, "ENABLE at 0x005");
    expect_register(12'h007, 32'hFF, "ENABLE at 0x007");
    expect_register(12'h043, {8'h00, default_owner_row(0)}, "OWNER_ROW[0] at 0x043");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped");

    note("read-write registers");
    write_register(ADDR_ENABLE, 32'hFFFF_FF5A);
    expect_register(ADDR_ENABLE, 32'h5A, "ENABLE bits 31:8");
    write_register(ADDR_ENABLE, 32'hFF);
    write_register(ADDR_OWNER_ROW + 12'(4 * 3), 32'hFFFF_FFFF);
    expect_register(ADDR_OWNER_ROW + 12'(4 * 3), 32'h00FF_FFFF, "OWNER_ROW bits 31:24");
    write_register(ADDR_OWNER_ROW + 12'(4 * 3), {8'h00, default_owner_row(3)});
    for (int i = 0; i < 32; i++) begin
      write_register(ADDR_COUNTER + 12'(4 * i), 32'h0101_0101 * i ^ 32'hA5C3_0F96);
      shadow_counter[i] = 32'h0101_0101 * i ^ 32'hA5C3_0F96;
    end
    for (int i = 0; i < 32; i++)
      expect_register(ADDR_COUNTER + 12'(4 * i), shadow_counter[i], "COUNTER read back");

    note("read-only and unmapped writes");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hDEAD_BEEF, resp);
      if (resp != OKAY) fail($sformatf("write to unmapped %0h answered %0d", unmapped[i], resp));
    end
    for (int i = 0; i < 6; i++) begin
      if (i == 1 || i == 3) continue;
      axi_write(12'(4 * i), 32'hFFFF_FFFF, resp);
      if (resp != OKAY) fail($sformatf("write to read-only %0h answered %0d", 4 * i, resp));
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after a write");
    expect_register(ADDR_RETIRED, 32'h0, "RETIRED after a write");
    expect_register(ADDR_ACCEPTED, 32'h0, "ACCEPTED after a write");
    expect_register(ADDR_COUNTER, shadow_counter[0], "COUNTER[0] after a write to 0x100");
    expect_register(ADDR_OWNER_ROW, {8'h00, default_owner_row(0)}, "OWNER_ROW[0] after 0x060");

    note("partial writes");
    axi_write(ADDR_ENABLE, 32'h0, resp, 4'h1);
    if (resp != SLVERR) fail("partial write to ENABLE not answered SLVERR");
    axi_write(ADDR_COUNTER + 12'(4 * 5), 32'h0, resp, 4'h7);
    if (resp != SLVERR) fail("partial write to COUNTER[5] not answered SLVERR");
    axi_write(ADDR_OWNER_ROW + 12'(4 * 2), 32'h0, resp, 4'hE);
    if (resp != SLVERR) fail("partial write to OWNER_ROW[2] not answered SLVERR");
    axi_write(ADDR_ERROR, 32'hFF, resp, 4'h0);
    if (resp != SLVERR) fail("write with no strobe not answered SLVERR");
    expect_register(ADDR_ENABLE, 32'hFF, "ENABLE after a partial write");
    expect_register(ADDR_COUNTER + 12'(4 * 5), shadow_counter[5], "COUNTER[5] after a partial write");
    expect_register(ADDR_OWNER_ROW + 12'(4 * 2), {8'h00, default_owner_row(2)},
                    "OWNER_ROW[2] after a partial write");

    note("address and data apart, slow responses");
    axi_write(ADDR_COUNTER + 12'(4 * 9), 32'h9999, resp, 4'hF, 7, 0);
    axi_write(ADDR_COUNTER + 12'(4 * 10), 32'hAAAA, resp, 4'hF, 0, 9);
    bready_percent = 20;
    rready_percent = 20;
    axi_write(ADDR_COUNTER + 12'(4 * 11), 32'hBBBB, resp, 4'hF, 1, 3);
    shadow_counter[9] = 32'h9999;
    shadow_counter[10] = 32'hAAAA;
    shadow_counter[11] = 32'hBBBB;
    expect_register(ADDR_COUNTER + 12'(4 * 9), 32'h9999, "COUNTER[9]");
    expect_register(ADDR_COUNTER + 12'(4 * 10), 32'hAAAA, "COUNTER[10]");
    expect_register(ADDR_COUNTER + 12'(4 * 11), 32'hBBBB, "COUNTER[11]");
    bready_percent = 100;
    rready_percent = 100;
    release_axi();

    note("traffic with every engine enabled");
    traffic(ORDER_PERCENT, BOX_MIXED, 70);
    order_percent = 20;
    run_cycles(500);
    drain("registers default");

    note("engine 4 disabled");
    write_register(ADDR_ENABLE, 32'hEF);
    traffic(ORDER_PERCENT, BOX_MIXED, 70);
    run_cycles(500);
    drain("registers engine 4 disabled");
    write_register(ADDR_ENABLE, 32'hFF);
    traffic(ORDER_PERCENT, BOX_MIXED, 70);
    run_cycles(300);
    drain("registers engine 4 enabled again");

    note("every tile owned by engine 2");
    for (int r = 0; r < 8; r++) write_register(ADDR_OWNER_ROW + 12'(4 * r), 32'h0049_2492);
    traffic(ORDER_PERCENT, BOX_MIXED, 70);
    run_cycles(300);
    drain("registers engine 2 owns all");
    for (int r = 0; r < 8; r++)
      write_register(ADDR_OWNER_ROW + 12'(4 * r), {8'h00, default_owner_row(r)});

    note("FIFO 1 filled to almost full");
    hold_credits[1] = 1'b1;
    traffic(ORDER_NONE, BOX_LARGE, 100);
    seen = 1'b0;
    for (int i = 0; i < 60 && !seen; i++) begin
      run_cycles(10);
      read_register(ADDR_STATUS, data);
      seen = data[9];
    end
    if (!seen) fail("ALMOST_FULL of FIFO 1 never read as set");
    drain("registers almost full");

    note("ordered primitive waiting in the input buffer behind an almost-full FIFO");
    // Fill FIFO 1 one primitive at a time, so that the input buffer is empty when
    // the FIFO reaches the almost-full level
    hold_credits[1] = 1'b1;
    for (int i = 0; i < 400 && model.fifo_count[1] < 8'd120; i++) begin
      directed.push_back(pack_descriptor(16'h0, 16'h0, 16'hFFFF, 16'hFFFF, 1'b0));
      run_cycles(8);
    end
    if (model.fifo_count[1] < 8'd120) fail("FIFO 1 did not reach the almost-full level");
    directed.push_back(engine_descriptor(0, 1'b1));
    run_cycles(20);
    read_register(ADDR_STATUS, data);
    if (data[0] || !data[9])
      fail($sformatf("STATUS reads %0h with an ordered primitive waiting behind FIFO 1", data));
    drain("registers ordered primitive in the buffer");

    note("tag error at slice 6");
    bad_tag_next[6] = 1'b1;
    traffic(ORDER_PERCENT, BOX_LARGE, 50);
    order_percent = 20;
    while (bad_tag_next[6]) tick();
    run_cycles(100);
    source_on = 1'b0;
    run_cycles(60);
    expect_register(ADDR_ERROR, 32'h40, "ERROR after a tag error");
    read_register(ADDR_STATUS, data);
    if (data[0]) fail("ORDERED_IDLE set while retirement is blocked");
    read_register(ADDR_RETIRED, retired_before);
    run_cycles(50);
    read_register(ADDR_RETIRED, retired_after);
    if (retired_after != retired_before) fail("retirement moved past a tag error");

    write_edge = axi_edge_from(cycle + 4);
    while (slice_phase_edge(6, write_edge) <= write_edge + 2) write_edge += 2;
    start_write(ADDR_ERROR, 32'h40, 4'hF, write_edge - 1, write_edge - 1);
    start_read(ADDR_ERROR, write_edge + 1);
    wait_write_idle();
    wait_read_idle();
    check_edge("ERROR read", rd_ar_edge, write_edge + 2);
    if (rd_data !== 32'h0) fail($sformatf("ERROR reads %0h just after its clear", rd_data));
    run_cycles(20);
    expect_register(ADDR_ERROR, 32'h40, "ERROR set again at the next token visit");

    write_edge = axi_edge_from(cycle + 4);
    while (slice_phase_edge(6, write_edge) != write_edge + 2) write_edge += 2;
    start_write(ADDR_ERROR, 32'h40, 4'hF, write_edge - 1, write_edge - 1);
    start_read(ADDR_ERROR, write_edge + 1);
    wait_write_idle();
    wait_read_idle();
    run_cycles(12);

    write_edge = axi_edge_from(cycle + 4);
    while (slice_phase_edge(6, write_edge) != write_edge) write_edge += 2;
    start_write(ADDR_ERROR, 32'h40, 4'hF, write_edge - 1, write_edge - 1);
    start_read(ADDR_ERROR, write_edge + 1);
    wait_write_idle();
    wait_read_idle();
    if (rd_data !== 32'h40) fail("ERROR clear won over a new tag error in the same cycle");
    release_axi();

    note("core reset clears the tag error");
    random_skews(1'b0);
    core_reset(cycle + 1, 4);
    wait_released();
    claim_axi();
    expect_register(ADDR_ERROR, 32'h0, "ERROR after a core reset");
    release_axi();
    traffic(ORDER_PERCENT, BOX_MIXED, 70);
    run_cycles(400);
    drain("registers after the tag error");
  endtask

  // Test each tile against each engine
  //
  // Map m gives tile column c of tile row r to engine (c + 3r + m) mod 8, so
  // over the eight maps each slice owns each of the 64 tiles once. A box inside
  // one tile hits its owner alone.
  task automatic tile_sweep();
    note("each tile against each engine, over eight ownership maps");
    engines_full_rate();
    for (int m = 0; m < 8; m++) begin
      for (int r = 0; r < 8; r++)
        write_register(ADDR_OWNER_ROW + 12'(4 * r), {8'h00, default_owner_row(r + 3 * m)});
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++) begin
          automatic logic [15:0] x0 = 16'(64 * (c + 8 * below(8)) + below(32));
          automatic logic [15:0] y0 = 16'(64 * (r + 8 * below(8)) + below(32));
          directed.push_back(pack_descriptor(x0, y0, x0 + 16'(below(32)), y0 + 16'(below(32)),
                                             chance(20)));
        end
      drain($sformatf("ownership map %0d", m));
    end
    for (int r = 0; r < 8; r++)
      write_register(ADDR_OWNER_ROW + 12'(4 * r), {8'h00, default_owner_row(r)});
  endtask

  // Wait until engine n holds requests to send
  task automatic wait_for_requests(int n, int count);
    int waited = 0;
    while (to_send[n].size() < count) begin
      tick();
      if (++waited > 2000) begin
        $display("BENCH FAIL: engine %0d never received its ordered items", n);
        $finish;
      end
    end
  endtask

  // Update each counter by a release after writing it
  //
  // The release follows the counter's write with no other write between, so a
  // write that kept acting on the last written counter would undo the update.
  task automatic counter_sweep();
    note("each counter written and then updated by a release");
    engines_full_rate();
    for (int i = 0; i < 32; i++) begin
      automatic int engine = i % ENGINES;
      write_register(ADDR_COUNTER + 12'(4 * i), random32());
      hold_requests[engine] = 1'b1;
      directed.push_back(engine_descriptor(engine, 1'b1));
      wait_for_requests(engine, 1);
      to_send[engine][0].counter = 5'(i);
      to_send[engine][0].operation = 3'd1;
      to_send[engine][0].amount = 24'(1 + below(4000));
      hold_requests[engine] = 1'b0;
      while (!settled()) tick();
    end
    run_cycles(8);
    for (int i = 0; i < 32; i++)
      expect_register(ADDR_COUNTER + 12'(4 * i), shadow_counter[i], "counter after its release");
  endtask

  // Find the first AXI transfer edge
  function automatic longint first_axi_transfer();
    longint core_ready = next_axi_edge(core_release) + 2;
    longint ready_from = core_ready > axi_release + 2 ? core_ready : axi_release + 2;
    return next_axi_edge(ready_from);
  endfunction

  // Check transfers just after a reset
  task automatic transfers_after_reset(int index, logic [31:0] value, bit check_core);
    longint wanted, valid_from, lag_end;
    wait_write_idle();
    wait_read_idle();
    // Check that a read taken before the readies follow a core reset is dropped
    lag_end = next_axi_edge(core_fell) + 2;
    if (core_release == NEVER && axi_release != NEVER && cycle + 1 < lag_end) begin
      start_read(ADDR_ENABLE, cycle + 1);
      wait_read_idle();
      if (rd_lost || rd_resp != SLVERR || rd_data !== 32'h0)
        fail($sformatf("read taken as the core reset began returned %0h (%0d)", rd_data,
                       rd_resp));
      note("read taken as the core reset began answered SLVERR");
    end
    valid_from = cycle + 1 > lag_end ? cycle + 1 : lag_end;
    start_write(ADDR_COUNTER + 12'(4 * index), value, 4'hF, valid_from, valid_from);
    start_read(ADDR_ENABLE, valid_from);
    wr_shadow = 1'b0;
    while (core_release == NEVER || axi_release == NEVER) tick();
    wanted = first_axi_transfer();
    if (valid_from >= wanted) begin
      fail("AXI transfers after the reset started late");
      wanted = next_axi_edge(valid_from);
    end
    wait_write_idle();
    wait_read_idle();
    check_edge("first AXI write after the reset", wr_aw_edge, wanted);
    check_edge("first AXI read after the reset", rd_ar_edge, wanted);
    if (wr_resp != OKAY) fail("first write after the reset answered SLVERR");
    if (rd_resp != OKAY || rd_data !== {24'h0, shadow_enable})
      fail($sformatf("first read after the reset returned %0h (%0d)", rd_data, rd_resp));
    if (check_core) check_edge("first primitive after the reset", first_take_after_reset,
                               core_release + 2);
    expect_register(ADDR_COUNTER + 12'(4 * index), value, "counter written just after the reset");
  endtask

  function automatic void reset_traffic();
    engines_full_rate();
    stall_percent = 30;
    for (int n = 0; n < ENGINES; n++) stall_engine[n] = chance(25);
    background_axi = 1'b1;
    bready_percent = 100;
    rready_percent = 100;
    noise_percent = 30;
    traffic(ORDER_ONE_IN_TEN, BOX_MIXED, 100);
  endfunction

  function automatic string release_parity();
    string parity = "between axi_clk edges";
    if (is_axi_edge(core_release)) parity = "on an axi_clk edge";
    return parity;
  endfunction

  // Reset the core domain alone
  task automatic test_reset_core();
    longint edge_a;
    logic [31:0] value;
    reset_traffic();
    for (int i = 0; i < 3; i++) begin
      run_cycles(300 + below(200));
      claim_axi();
      edge_a = axi_edge_from(cycle + 6);
      start_write(ADDR_COUNTER + 12'(4 * 28), 32'h2800 + i, 4'hF, edge_a - 1, edge_a - 1);
      start_read(ADDR_COUNTER + 12'(4 * 28), edge_a - 1);
      random_skews(i != 1);
      core_reset(i == 2 ? edge_a + below(3) : edge_a + i, i == 2 ? 10 : 4);
      note($sformatf("core reset from cycle %0d, AXI transfers taken at %0d", core_fall_at,
                     edge_a));
      wait_write_idle();
      wait_read_idle();
      check_edge("write before the core reset", wr_aw_edge, edge_a);
      if (i == 0 && (wr_resp != SLVERR || rd_resp != SLVERR || rd_data !== 32'h0))
        fail($sformatf("transfers stepped in a core reset answered %0d and %0d (data %0h)",
                       wr_resp, rd_resp, rd_data));
      if (i == 1 && (wr_resp != OKAY || rd_resp != OKAY))
        fail("transfers stepped before a core reset not answered OKAY");
      value = random32();
      transfers_after_reset(29 + i % 2, value, 1'b1);
      note($sformatf("core reset released at edge %0d (%s)", core_release,
                     release_parity()));
      release_axi();
    end
    run_cycles(400);
    background_axi = 1'b0;
    drain("reset_core");
  endtask

  // Reset the AXI domain alone
  task automatic test_reset_axi();
    longint edge_a;
    logic [31:0] value, data;
    reset_traffic();
    for (int i = 0; i < 3; i++) begin
      run_cycles(300 + below(200));
      claim_axi();
      edge_a = axi_edge_from(cycle + 6);
      value = random32();
      case (i)
        0: begin
          start_write(ADDR_COUNTER + 12'(4 * 29), value, 4'hF, edge_a - 1, edge_a - 1);
          start_read(ADDR_COUNTER + 12'(4 * 29), edge_a - 1);
          axi_reset(edge_a + 1, 4);
        end
        1: begin
          start_write(ADDR_COUNTER + 12'(4 * 30), value, 4'hF, edge_a - 1, edge_a + 40);
          axi_reset(edge_a + 3, 4);
        end
        default: begin
          bready_percent = 0;
          start_write(ADDR_COUNTER + 12'(4 * 31), value, 4'hF, edge_a - 1, edge_a - 1);
          axi_reset(edge_a + 5, 4);
        end
      endcase
      note($sformatf("AXI reset from cycle %0d", axi_fall_at));
      while (cycle <= axi_fall_at) tick();
      if (!wr_lost) fail("write in progress survived the AXI reset");
      bready_percent = 100;
      transfers_after_reset(28, random32(), 1'b0);
      note($sformatf("AXI reset released at edge %0d", axi_release));
      case (i)
        0: expect_register(ADDR_COUNTER + 12'(4 * 29), value, "write stepped before the AXI reset");
        1: begin
          read_register(ADDR_COUNTER + 12'(4 * 30), data);
          if (data === value) fail("write with its data still outstanding was applied");
        end
        default: expect_register(ADDR_COUNTER + 12'(4 * 31), value, "write whose response was lost");
      endcase
      release_axi();
    end
    run_cycles(300);
    background_axi = 1'b0;
    drain("reset_axi");
  endtask

  // Reset both domains together
  task automatic test_reset_both();
    longint edge_a, fall;
    reset_traffic();
    for (int i = 0; i < 3; i++) begin
      run_cycles(300 + below(200));
      claim_axi();
      edge_a = axi_edge_from(cycle + 6);
      start_write(ADDR_COUNTER + 12'(4 * 28), random32(), 4'hF, edge_a - 1, edge_a - 1);
      start_read(ADDR_COUNTER + 12'(4 * 28), edge_a - 1);
      fall = i == 2 ? edge_a + 2 + below(2) : edge_a + i;
      random_skews(i != 1);
      core_reset(fall, i == 2 ? 10 : 4);
      axi_reset(fall, i == 2 ? 10 : 4);
      note($sformatf("both resets from cycle %0d", fall));
      while (cycle <= fall) tick();
      transfers_after_reset(29 + i % 2, random32(), 1'b1);
      note($sformatf("core reset released at edge %0d (%s), AXI at %0d", core_release,
                     release_parity(), axi_release));
      release_axi();
    end
    run_cycles(400);
    background_axi = 1'b0;
    drain("reset_both");
  endtask

  // Wrap the sequence tags
  task automatic test_tag_wrap();
    engines_full_rate();
    order_percent = 5;
    traffic(ORDER_PERCENT, BOX_SINGLE_TILE, 100);
    while (primitives.size() < 65536 + 1000) begin
      run_cycles(4096);
      note($sformatf("%0d primitives taken", primitives.size()));
    end
    drain("tag_wrap");
  endtask

  // Seed the stimulus
  function automatic void seed_random(int value);
    seed = value;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
  endfunction

  // Reset the core domain between two parts of a run
  task automatic reset_between(string next_part);
    random_skews(1'b0);
    core_reset(cycle + 1, 4);
    note($sformatf("core reset before %s", next_part));
    wait_released();
  endtask

  // Mix configurations, once for each seed of the list
  task automatic test_mix();
    int seeds [$];
    string list;

    if ($value$plusargs("seeds=%s", list)) begin
      int from = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list.getc(i) == ",") begin
          seeds.push_back(list.substr(from, i - 1).atoi());
          from = i + 1;
        end
    end else begin
      seeds.push_back(seed);
    end

    // Keep the run's own stream for the first seed, so that the first pass
    // repeats the run with that +seed alone.
    foreach (seeds[i]) begin
      if (i != 0) reset_between($sformatf("seed %0d", seeds[i]));
      if (seeds[i] != seed || i != 0) seed_random(seeds[i]);
      note($sformatf("mix with seed %0d", seed));
      mix_segments();
    end
  endtask

  task automatic mix_segments();
    int segments = 6;
    for (int s = 0; s < segments; s++) begin
      int length = 700 + below(700);
      engines_full_rate();
      stall_percent = 30 + below(50);
      for (int n = 0; n < ENGINES; n++) stall_engine[n] = chance(40);
      bready_percent = 50 + below(51);
      rready_percent = 50 + below(51);
      noise_percent = chance(50) ? 20 : 0;
      counter_limit = chance(30) ? 2 : ENGINE_COUNTERS;

      claim_axi();
      case (below(4))
        0: write_register(ADDR_ENABLE, 32'(random32()));
        1: write_register(ADDR_ENABLE, 32'hFF);
        default: ;
      endcase
      case (below(5))
        0: for (int r = 0; r < 8; r++) write_register(ADDR_OWNER_ROW + 12'(4 * r), random32());
        1: for (int r = 0; r < 8; r++)
             write_register(ADDR_OWNER_ROW + 12'(4 * r), {8'h00, default_owner_row(r)});
        2: begin
          automatic logic [2:0] owner = 3'(below(8));
          for (int r = 0; r < 8; r++) write_register(ADDR_OWNER_ROW + 12'(4 * r), {8{owner}});
        end
        default: ;
      endcase
      release_axi();

      background_axi = 1'b1;
      order_percent = below(4) * 15;
      case (below(5))
        0: traffic(ORDER_ONE_IN_TEN, BOX_MIXED, 100);
        1: traffic(ORDER_ALL, chance(50) ? BOX_SINGLE_TILE : BOX_MIXED, 100);
        2: traffic(ORDER_PERCENT, BOX_LARGE, 50 + below(51));
        3: traffic(ORDER_NONE, BOX_MIXED, 100);
        default: traffic(ORDER_PERCENT, BOX_MIXED, 20 + below(81));
      endcase
      note($sformatf("segment %0d: order mode %0d (%0d%%), boxes %0d, rate %0d%%, %0d cycles",
                     s, order_mode, order_percent, box_mode, source_percent, length));
      if (chance(30)) begin
        automatic int n = below(ENGINES);
        hold_credits[n] = 1'b1;
        run_cycles(length / 2);
        hold_credits[n] = 1'b0;
        run_cycles(length / 2);
      end else begin
        run_cycles(length);
      end
      if (chance(25)) begin
        random_skews(chance(50));
        core_reset(cycle + 1, 4 + below(4));
        note($sformatf("core reset for %0d cycles", core_rise_at - core_fall_at));
        wait_released();
        run_cycles(300);
      end
      background_axi = 1'b0;
      drain($sformatf("mix segment %0d", s));
      if (chance(50)) begin
        claim_axi();
        write_counters_quietly(3);
        release_axi();
      end
    end
  endtask

  // Start the selected test
  initial begin
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    pa_valid = 1'b0;
    pa_desc = '0;
    wk_credit = '0;
    rq_valid = '0;
    foreach (rq_data[n]) rq_data[n] = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    judging = 1'b0;
    reset_checks = 1'b0;
    core_fall_at = -1;
    core_rise_at = -1;
    axi_fall_at = -1;
    axi_rise_at = -1;
    core_release = NEVER;
    axi_release = NEVER;
    noise_percent = 0;
    stall_percent = 50;
    counter_limit = ENGINE_COUNTERS;
    source_on = 1'b0;
    source_percent = 100;
    order_mode = ORDER_NONE;
    order_percent = 0;
    box_mode = BOX_MIXED;
    pa_pending = 1'b0;
    pa_next = '0;
    group_position = 0;
    group_ordered_at = 0;
    draw_id = '0;
    batch_pointer = 32'h1000_0000;
    wr_busy = 1'b0;
    wr_lost = 1'b0;
    wr_aw_done = 1'b0;
    wr_w_done = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    wr_strb = '0;
    wr_resp = '0;
    wr_shadow = 1'b0;
    wr_aw_from = NEVER;
    wr_w_from = NEVER;
    wr_aw_edge = NEVER;
    wr_w_edge = NEVER;
    wr_resp_cycle = NEVER;
    rd_busy = 1'b0;
    rd_lost = 1'b0;
    rd_ar_done = 1'b0;
    rd_addr = '0;
    rd_from = NEVER;
    rd_ar_edge = NEVER;
    rd_data = '0;
    rd_resp = '0;
    bready_percent = 100;
    rready_percent = 100;
    background_axi = 1'b0;
    foreground = 0;
    measuring = 1'b0;
    window_from = 0;
    window_to = 0;
    window_takes = 0;
    rotation_max = 0;
    rotation_samples = 0;
    visible_max = 0;
    visible_samples = 0;
    for (int n = 0; n < ENGINES; n++) begin
      skew[n] = 0;
      stall_engine[n] = 1'b0;
      hold_credits[n] = 1'b0;
      hold_requests[n] = 1'b0;
      credits_driven[n] = 0;
      items_seen[n] = 0;
      last_item_cycle[n] = 0;
      grant_from[n] = NEVER;
      rq_granted[n] = 0;
      released_count[n] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        credit_history[n][i] = 0;
        rq_granted_history[n][i] = 0;
      end
    end
    core_reset_asserted();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    note($sformatf("seed %0d, core_clk period %0.5f ns", seed, period_ns));

    initial_reset();
    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "all_ordered":  test_all_ordered();
      "single_owner": test_single_owner();
      "collision":    test_collision();
      "registers": begin
        test_registers();
        tile_sweep();
        counter_sweep();
        reset_between("the collision cases");
        test_collision();
      end
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      "mix":          test_mix();
      "tag_wrap":     test_tag_wrap();
      default:        fail({"unknown test ", test_name});
    endcase

    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #150000;
    $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
