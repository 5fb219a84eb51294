// Descriptor spine

module spine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_col_mask,
  input  logic [7:0]  in_row_mask,
  input  logic [63:0] in_item,
  output logic        out_valid,
  output logic [7:0]  out_col_mask,
  output logic [7:0]  out_row_mask,
  output logic [63:0] out_item
);

  logic        stage_a_valid;
  logic [7:0]  stage_a_col_mask;
  logic [7:0]  stage_a_row_mask;
  logic [63:0] stage_a_item;
  logic        stage_a_clk;
  logic        stage_b_clk;

  // Load stage A
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= in_valid;
    end
  end

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    stage_a_col_mask <= in_col_mask;
    stage_a_row_mask <= in_row_mask;
    stage_a_item <= in_item;
  end

  // Load stage B
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_a_valid;
    end
  end

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    out_col_mask <= stage_a_col_mask;
    out_row_mask <= stage_a_row_mask;
    out_item <= stage_a_item;
  end

endmodule
