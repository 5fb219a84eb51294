// Bit synchronizer

// Two flops without a reset bring one bit into the domain of clk. The first
// stage may go metastable when the bit changes close to an edge, and the
// second gives it a clock cycle to settle. The flow finds the two stages by
// the instance name u_sync: they stay plain flops, and no scan chain passes
// through them.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_second <= stage_first;
  end

  assign q = stage_second;

endmodule
