// Primitive intake

module intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pa_valid,
  input  logic [127:0] pa_desc,
  output logic         pa_ready,
  input  logic [7:0]   almost_full,
  input  logic [1:0]   retire_count,
  output logic         issue_valid,
  output logic [7:0]   col_mask,
  output logic [7:0]   row_mask,
  output logic [63:0]  item,
  output logic         ordered,
  output logic [7:0]   ordinal,
  output logic [15:0]  tag,
  output logic [31:0]  accepted_total,
  output logic         unretired_zero,
  output logic         buffer_ordered,
  output logic         table_full
);

  localparam int unsigned TABLE_DEPTH = 256;

  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic [111:0] head;
  logic [111:0] second;
  logic         ready;
  logic         accept;
  logic         issue;
  logic         stall;
  logic         almost_full_seen;
  logic [8:0]   unretired;
  logic [15:0]  sequence_tag;
  logic [7:0]   next_ordinal;
  logic         head_ordered;

  logic [15:0]  x_min;
  logic [15:0]  y_min;
  logic [15:0]  x_max;
  logic [15:0]  y_max;
  logic         box_empty;
  logic [7:0]   col_mask_next;
  logic [7:0]   row_mask_next;
  logic         register_clk;

  // Take a descriptor
  assign pa_ready = ready && !rst;
  assign accept = pa_valid && pa_ready;

  // Issue the head unless a FIFO is nearly full or the table is full
  assign head_ordered = head[111];
  assign stall = almost_full_seen || (head_ordered && unretired == 9'(TABLE_DEPTH));
  assign issue = (buffer_count != 2'd0) && !stall;

  always_comb begin
    buffer_count_next = buffer_count;
    if (accept && !issue) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (!accept && issue) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      ready <= 1'b0;
      almost_full_seen <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      ready <= buffer_count_next <= 2'd1;
      almost_full_seen <= |almost_full;
    end
  end

  // Hold two descriptors, head first
  always_ff @(posedge clk) begin
    if (buffer_count == 2'd2) begin
      if (issue) begin
        head <= second;
      end
    end else if (buffer_count == 2'd1) begin
      if (issue && accept) begin
        head <= pa_desc[111:0];
      end
    end else if (accept) begin
      head <= pa_desc[111:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (buffer_count_next == 2'd2)) begin
      second <= pa_desc[111:0];
    end
  end

  // Build the tile masks
  assign x_min = head[15:0];
  assign y_min = head[31:16];
  assign x_max = head[47:32];
  assign y_max = head[63:48];
  assign box_empty = (x_max < x_min) || (y_max < y_min);

  // Compare tile groups of 8 instead of subtracting, to keep the intake stage short
  function automatic logic [7:0] tile_mask(input logic [9:0] first, input logic [9:0] last);
    logic [7:0] from_first;
    logic [7:0] to_last;
    logic       same_group;
    logic       next_group;
    from_first = 8'hFF << first[2:0];
    to_last = 8'hFF >> (3'd7 - last[2:0]);
    same_group = (first[9:3] == last[9:3]);
    next_group = ((first[9:3] + 7'd1) == last[9:3]);
    if (same_group) begin
      tile_mask = from_first & to_last;
    end else if (next_group) begin
      tile_mask = from_first | to_last;
    end else begin
      tile_mask = 8'hFF;
    end
  endfunction

  assign col_mask_next = box_empty ? 8'h00 : tile_mask(x_min[15:6], x_max[15:6]);
  assign row_mask_next = box_empty ? 8'h00 : tile_mask(y_min[15:6], y_max[15:6]);

  // Load the intake register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      ordered <= 1'b0;
    end else begin
      issue_valid <= issue;
      ordered <= issue && head_ordered;
    end
  end

  clock_gate u_gate_register (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    col_mask <= col_mask_next;
    row_mask <= row_mask_next;
    item <= {head_ordered, sequence_tag, head[110:96], head[95:64]};
    ordinal <= next_ordinal;
    tag <= sequence_tag;
  end

  // Number primitives and ordinals
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_tag <= 16'd0;
      next_ordinal <= 8'd0;
    end else if (issue) begin
      sequence_tag <= sequence_tag + 16'd1;
      if (head_ordered) begin
        next_ordinal <= next_ordinal + 8'd1;
      end
    end
  end

  // Count unretired ordered primitives
  always_ff @(posedge clk) begin
    if (rst) begin
      unretired <= 9'd0;
    end else begin
      unretired <= unretired + 9'(issue && head_ordered) - 9'(retire_count);
    end
  end

  assign unretired_zero = unretired == 9'd0;
  assign table_full = unretired == 9'(TABLE_DEPTH);

  // Flag an ordered descriptor among the held ones
  assign buffer_ordered = ((buffer_count != 2'd0) && head[111]) || ((buffer_count == 2'd2) && second[111]);

  // Check the table bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (unretired <= 9'(TABLE_DEPTH));
    end
  end

  // Count accepted primitives
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_total <= 32'd0;
    end else begin
      accepted_total <= accepted_total + 32'(accept);
    end
  end

endmodule
