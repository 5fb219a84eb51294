// Invariant of a slice's middle release register, bound into every slice
//
// The middle register (release_data) loads through a clock gate whose enable
// is release_middle_load = release_pipe_valid || release_valid || rst. With
// the gate shut, the register would load 0 (release_pipe_valid is 0 and rst
// is 0), so a gate held open changes no value as long as the register
// already holds 0 whenever the gate is shut. This module asserts that, in
// the functional mode (scan_en low) and from the first clock edge in a core
// reset on.

module release_middle_props (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        release_middle_load,
  input logic [31:0] release_data
);

  // Set by the first clock edge in a core reset
  logic seen_reset;
  initial seen_reset = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_reset <= 1'b1;
    end
  end

  // Functional mode
  always_comb assume (!scan_en);

  // A shut gate holds zero
  always_comb begin
    if (seen_reset && !release_middle_load) begin
      assert (release_data == 32'd0);
    end
  end

endmodule

bind slice release_middle_props u_release_middle_props (.*);
