// Hop station
module hop_station #(
  parameter int STATION = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        token_in_valid,
  input  logic [15:0] token_in_tag,
  input  logic [7:0]  token_in_mask,
  output logic        token_out_valid,
  output logic [15:0] token_out_tag,
  output logic [7:0]  token_out_mask,

  input  logic        head_valid,
  input  logic [15:0] head_tag,
  output logic        release_head,
  output logic        tag_error
);

  logic owned;
  logic tag_equal;
  logic match;

  // Test the token against the head
  assign owned     = token_in_valid && token_in_mask[STATION] && head_valid;
  assign tag_equal = (head_tag == token_in_tag);
  assign match     = owned && tag_equal;

  assign release_head = match;
  assign tag_error    = owned && !tag_equal;

  // Pass the token on
  always_ff @(posedge clk) begin
    if (rst) begin
      token_out_valid <= 1'b0;
    end else begin
      token_out_valid <= token_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_out_tag  <= token_in_tag;
    token_out_mask <= token_in_mask;
    if (match) begin
      token_out_mask[STATION] <= 1'b0;
    end
  end

endmodule
