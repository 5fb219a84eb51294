// Scan output check of the RTL: with no chains before layout, every
// scan_out bit reads 0 in functional use, with traffic at the ports, and in
// scan shift with scan_in toggling (Primitive distributor interface, section
// Ports)
`timescale 1ps/1ps
module scan_tie_tb;

  // Functional clocks, then both clocks at 10 ns for the shift phase
  localparam time FUNC_CORE_HALF = 533;
  localparam time FUNC_AXI_HALF = 1067;
  localparam time SHIFT_HALF = 5000;
  localparam int FUNC_CYCLES = 300;
  localparam int SHIFT_CYCLES = 100;

  time core_half = FUNC_CORE_HALF;
  time axi_half = FUNC_AXI_HALF;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         pa_valid = 1'b0;
  logic [127:0] pa_desc = '0;
  logic         pa_ready;
  logic [7:0]   wk_valid;
  logic [7:0]   wk_credit = '0;
  logic [7:0]   rq_valid = '0;
  logic [47:0]  rq_data [8];
  logic [7:0]   rq_credit;
  logic [7:0]   of_valid;
  logic [63:0]  wk_data [8];
  logic [31:0]  of_data [8];

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int errors = 0;
  int items = 0;
  int responses = 0;
  int func_samples = 0;
  int shift_samples = 0;
  logic checking = 1'b0;

  always #(core_half) core_clk = !core_clk;
  always #(axi_half) axi_clk = !axi_clk;

  primdist dut (
    .core_clk, .axi_clk, .core_rst_n, .axi_rst_n,
    .pa_valid, .pa_desc, .pa_ready,
    .e0_wk_valid (wk_valid[0]), .e0_wk_data (wk_data[0]), .e0_wk_credit (wk_credit[0]),
    .e0_rq_valid (rq_valid[0]), .e0_rq_data (rq_data[0]), .e0_rq_credit (rq_credit[0]),
    .e0_of_valid (of_valid[0]), .e0_of_data (of_data[0]),
    .e1_wk_valid (wk_valid[1]), .e1_wk_data (wk_data[1]), .e1_wk_credit (wk_credit[1]),
    .e1_rq_valid (rq_valid[1]), .e1_rq_data (rq_data[1]), .e1_rq_credit (rq_credit[1]),
    .e1_of_valid (of_valid[1]), .e1_of_data (of_data[1]),
    .e2_wk_valid (wk_valid[2]), .e2_wk_data (wk_data[2]), .e2_wk_credit (wk_credit[2]),
    .e2_rq_valid (rq_valid[2]), .e2_rq_data (rq_data[2]), .e2_rq_credit (rq_credit[2]),
    .e2_of_valid (of_valid[2]), .e2_of_data (of_data[2]),
    .e3_wk_valid (wk_valid[3]), .e3_wk_data (wk_data[3]), .e3_wk_credit (wk_credit[3]),
    .e3_rq_valid (rq_valid[3]), .e3_rq_data (rq_data[3]), .e3_rq_credit (rq_credit[3]),
    .e3_of_valid (of_valid[3]), .e3_of_data (of_data[3]),
    .e4_wk_valid (wk_valid[4]), .e4_wk_data (wk_data[4]), .e4_wk_credit (wk_credit[4]),
    .e4_rq_valid (rq_valid[4]), .e4_rq_data (rq_data[4]), .e4_rq_credit (rq_credit[4]),
    .e4_of_valid (of_valid[4]), .e4_of_data (of_data[4]),
    .e5_wk_valid (wk_valid[5]), .e5_wk_data (wk_data[5]), .e5_wk_credit (wk_credit[5]),
    .e5_rq_valid (rq_valid[5]), .e5_rq_data (rq_data[5]), .e5_rq_credit (rq_credit[5]),
    .e5_of_valid (of_valid[5]), .e5_of_data (of_data[5]),
    .e6_wk_valid (wk_valid[6]), .e6_wk_data (wk_data[6]), .e6_wk_credit (wk_credit[6]),
    .e6_rq_valid (rq_valid[6]), .e6_rq_data (rq_data[6]), .e6_rq_credit (rq_credit[6]),
    .e6_of_valid (of_valid[6]), .e6_of_data (of_data[6]),
    .e7_wk_valid (wk_valid[7]), .e7_wk_data (wk_data[7]), .e7_wk_credit (wk_credit[7]),
    .e7_rq_valid (rq_valid[7]), .e7_rq_data (rq_data[7]), .e7_rq_credit (rq_credit[7]),
    .e7_of_valid (of_valid[7]), .e7_of_data (of_data[7]),
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr), .s_axi_awprot (3'b000),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (4'hF),
    .s_axi_bvalid (bvalid), .s_axi_bready (1'b1), .s_axi_bresp (bresp),
    .s_axi_arvalid (arvalid), .s_axi_arready (arready), .s_axi_araddr (araddr), .s_axi_arprot (3'b000),
    .s_axi_rvalid (rvalid), .s_axi_rready (1'b1), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .scan_en, .scan_in, .scan_out
  );

  // Functional traffic, then the shift phase
  initial begin
    foreach (rq_data[n]) rq_data[n] = '0;
    repeat (8) @(posedge axi_clk);
    #100 core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #100 checking = 1'b1;
    wk_credit = 8'hFF;
    repeat (8) @(posedge core_clk);
    #100 wk_credit = 8'h00;
    pa_valid = 1'b1;
    pa_desc = {16'h0, 1'b1, 15'd3, 32'h1000, 16'd200, 16'd200, 16'd0, 16'd0};
    @(posedge core_clk);
    #100 pa_desc[111] = 1'b0;
    repeat (3) @(posedge core_clk);
    #100 pa_valid = 1'b0;
    @(posedge axi_clk);
    #100 awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h004;
    wdata = 32'h0000_00FF;
    arvalid = 1'b1;
    araddr = 12'h008;
    @(posedge axi_clk);
    while (!(awready && wready)) @(posedge axi_clk);
    #100 awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (4) @(posedge core_clk);
    #100 pa_valid = 1'b1;
    repeat (4) @(posedge core_clk);
    #100 pa_valid = 1'b0;
    while (func_samples < FUNC_CYCLES) @(posedge core_clk);

    // Scan shift at 10 ns on both clocks, with scan_in toggling
    @(negedge axi_clk);
    checking = 1'b0;
    core_half = SHIFT_HALF;
    axi_half = SHIFT_HALF;
    scan_en = 1'b1;
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    while (shift_samples < SHIFT_CYCLES) begin
      @(posedge core_clk);
      #100 scan_in = 16'($urandom());
    end
    checking = 1'b0;
  end

  // Every bit of scan_out must read 0 at each core_clk falling edge
  always @(negedge core_clk) begin
    if (checking) begin
      if (scan_out !== 16'h0000) begin
        errors++;
        if (errors <= 10) begin
          $display("scan tie: scan_out reads %h with scan_en %b at %0t ps", scan_out, scan_en, $time);
        end
      end
      if (scan_en) begin
        shift_samples++;
      end else begin
        func_samples++;
        for (int n = 0; n < 8; n++) if (wk_valid[n] === 1'b1) items++;
        if (bvalid === 1'b1 || rvalid === 1'b1) responses++;
      end
    end
  end

  initial begin
    wait (shift_samples >= SHIFT_CYCLES);
    $display("scan tie: %0d functional samples with %0d work items and %0d AXI response cycles, %0d shift samples",
             func_samples, items, responses, shift_samples);
    if (items == 0 || responses == 0) begin
      errors++;
      $display("scan tie: the traffic did not reach the ports");
    end
    if (errors == 0) begin
      $display("SCAN TIE PASS");
    end else begin
      $display("scan tie: %0d samples with scan_out not 0", errors);
      $display("SCAN TIE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20_000_000;
    $display("scan tie: watchdog expired");
    $display("SCAN TIE FAIL");
    $finish;
  end

endmodule
