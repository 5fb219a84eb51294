// Idle interval of the netlist

`timescale 1ns/1ps

module idle_tb;

  localparam int ENGINES = 8;
  localparam int REQUEST_CREDITS = 8;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;

  // Generate both clocks
  // Each edge is rounded to the picosecond from its exact time, so that the
  // mean periods are 1.06667 ns and 2.13333 ns.
  logic   core_clk;
  logic   axi_clk;
  real    period_ns;
  longint cycle;

  initial begin
    longint edge_count, last_ps, next_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.06667;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    edge_count = 0;
    last_ps = 0;
    forever begin
      edge_count = edge_count + 1;
      next_ps = longint'(edge_count * period_ns * 500.0);
      #((next_ps - last_ps) * 0.001);
      last_ps = next_ps;
      if (edge_count % 2 == 1) begin
        cycle = cycle + 1;
        axi_clk = cycle % 2 == 0;
        core_clk = 1'b1;
      end else begin
        core_clk = 1'b0;
      end
    end
  end

  // Hold every input low
  logic          core_rst_n;
  logic          axi_rst_n;
  logic          pa_valid = 1'b0;
  logic [127:0]  pa_desc = '0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic          axi_low = 1'b0;
  logic [47:0]   request_data = '0;

  wire           pa_ready;
  wire [ENGINES-1:0] wk_valid, rq_credit, of_valid;
  wire [63:0]    wk_data [ENGINES];
  wire [31:0]    of_data [ENGINES];
  wire           awready, wready, bvalid, arready, rvalid;
  wire [1:0]     bresp, rresp;
  wire [31:0]    rdata;
  wire [15:0]    scan_out;

  primdist dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .pa_valid(pa_valid),
    .pa_desc(pa_desc),
    .pa_ready(pa_ready),
    .e0_wk_valid(wk_valid[0]), .e0_wk_data(wk_data[0]), .e0_wk_credit(1'b0),
    .e0_rq_valid(1'b0), .e0_rq_data(request_data), .e0_rq_credit(rq_credit[0]),
    .e0_of_valid(of_valid[0]), .e0_of_data(of_data[0]),
    .e1_wk_valid(wk_valid[1]), .e1_wk_data(wk_data[1]), .e1_wk_credit(1'b0),
    .e1_rq_valid(1'b0), .e1_rq_data(request_data), .e1_rq_credit(rq_credit[1]),
    .e1_of_valid(of_valid[1]), .e1_of_data(of_data[1]),
    .e2_wk_valid(wk_valid[2]), .e2_wk_data(wk_data[2]), .e2_wk_credit(1'b0),
    .e2_rq_valid(1'b0), .e2_rq_data(request_data), .e2_rq_credit(rq_credit[2]),
    .e2_of_valid(of_valid[2]), .e2_of_data(of_data[2]),
    .e3_wk_valid(wk_valid[3]), .e3_wk_data(wk_data[3]), .e3_wk_credit(1'b0),
    .e3_rq_valid(1'b0), .e3_rq_data(request_data), .e3_rq_credit(rq_credit[3]),
    .e3_of_valid(of_valid[3]), .e3_of_data(of_data[3]),
    .e4_wk_valid(wk_valid[4]), .e4_wk_data(wk_data[4]), .e4_wk_credit(1'b0),
    .e4_rq_valid(1'b0), .e4_rq_data(request_data), .e4_rq_credit(rq_credit[4]),
    .e4_of_valid(of_valid[4]), .e4_of_data(of_data[4]),
    .e5_wk_valid(wk_valid[5]), .e5_wk_data(wk_data[5]), .e5_wk_credit(1'b0),
    .e5_rq_valid(1'b0), .e5_rq_data(request_data), .e5_rq_credit(rq_credit[5]),
    .e5_of_valid(of_valid[5]), .e5_of_data(of_data[5]),
    .e6_wk_valid(wk_valid[6]), .e6_wk_data(wk_data[6]), .e6_wk_credit(1'b0),
    .e6_rq_valid(1'b0), .e6_rq_data(request_data), .e6_rq_credit(rq_credit[6]),
    .e6_of_valid(of_valid[6]), .e6_of_data(of_data[6]),
    .e7_wk_valid(wk_valid[7]), .e7_wk_data(wk_data[7]), .e7_wk_credit(1'b0),
    .e7_rq_valid(1'b0), .e7_rq_data(request_data), .e7_rq_credit(rq_credit[7]),
    .e7_of_valid(of_valid[7]), .e7_of_data(of_data[7]),
    .s_axi_awvalid(axi_low), .s_axi_awready(awready), .s_axi_awaddr(12'd0), .s_axi_awprot(3'd0),
    .s_axi_wvalid(axi_low), .s_axi_wready(wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(bvalid), .s_axi_bready(axi_low), .s_axi_bresp(bresp),
    .s_axi_arvalid(axi_low), .s_axi_arready(arready), .s_axi_araddr(12'd0), .s_axi_arprot(3'd0),
    .s_axi_rvalid(rvalid), .s_axi_rready(axi_low), .s_axi_rdata(rdata), .s_axi_rresp(rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic window_open;

  power_window window (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .open(window_open)
  );

  // Count what the block sends in the window
  int work_items, offsets, responses, credits [ENGINES];

  initial begin
    work_items = 0;
    offsets = 0;
    responses = 0;
    foreach (credits[n]) credits[n] = 0;
  end

  always @(posedge core_clk)
    if (window_open) begin
      work_items += $countones(wk_valid);
      offsets += $countones(of_valid);
      for (int n = 0; n < ENGINES; n++) credits[n] += rq_credit[n];
    end

  always @(posedge axi_clk)
    if (window_open) responses += bvalid + rvalid;

  // Reset both domains for the minimum low times, then idle
  // Both resets fall before the first clock edge and rise at a falling edge
  // of core_clk, after CORE_RESET_CYCLES rising edges of core_clk, which
  // hold AXI_RESET_CYCLES rising edges of axi_clk.
  initial begin
    int cycles, failures;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("idle: resets held %0d core_clk and %0d axi_clk cycles, released at %0.3f ns",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES, $realtime);

    wait (window_open);
    repeat (cycles) @(posedge core_clk);
    #0.2;

    // Check that the block came out of reset and stayed idle
    failures = 0;
    if (pa_ready !== 1'b1) begin
      $display("idle: FAIL pa_ready is %b at the end", pa_ready);
      failures++;
    end
    if ({awready, wready, arready} !== 3'b111) begin
      $display("idle: FAIL AXI readies are %b at the end", {awready, wready, arready});
      failures++;
    end
    if (work_items + offsets + responses != 0) begin
      $display("idle: FAIL %0d work items, %0d offsets and %0d AXI responses without traffic",
               work_items, offsets, responses);
      failures++;
    end
    for (int n = 0; n < ENGINES; n++)
      if (credits[n] != REQUEST_CREDITS) begin
        $display("idle: FAIL engine %0d got %0d request credits, not %0d", n, credits[n], REQUEST_CREDITS);
        failures++;
      end
    $display("idle: %0d core_clk cycles at %0.5f ns, %0d request credits per engine", cycles, period_ns,
             REQUEST_CREDITS);
    if (failures != 0) $display("IDLE FAIL: %0d checks", failures);
    else $display("IDLE PASS");
    $finish;
  end

endmodule
