// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst = ~stage_second;

endmodule
