// Ordered request queue

module request_queue #(
  parameter int unsigned ORQ_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [47:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [47:0] head_data,
  output logic        second_valid,
  output logic [47:0] second_data
);

  logic [ORQ_DEPTH-1:0] entry_valid;
  logic [47:0]          entry_data [ORQ_DEPTH];
  logic [ORQ_DEPTH:0]   valid_above;
  logic [ORQ_DEPTH-1:0] valid_shifted;
  logic [ORQ_DEPTH-1:0] write_here;
  logic [ORQ_DEPTH-1:0] entry_load;

  // Shift toward the head on a pop
  assign valid_above = {1'b0, entry_valid};

  always_comb begin
    for (int i = 0; i < ORQ_DEPTH; i++) begin
      valid_shifted[i] = pop ? valid_above[i+1] : entry_valid[i];
    end
  end

  // Place a push in the first free entry
  always_comb begin
    for (int i = 0; i < ORQ_DEPTH; i++) begin
      if (i == 0) begin
        write_here[i] = push && !valid_shifted[i];
      end else begin
        write_here[i] = push && !valid_shifted[i] && valid_shifted[i-1];
      end
      entry_load[i] = write_here[i] || (pop && valid_above[i+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_shifted | write_here;
    end
  end

  // Hold entry data
  for (genvar i = 0; i < ORQ_DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [47:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (i == ORQ_DEPTH - 1) begin : g_last
      always_ff @(posedge gated_clk) begin
        data <= push_data;
      end
    end else begin : g_inner
      always_ff @(posedge gated_clk) begin
        data <= write_here[i] ? push_data : entry_data[i+1];
      end
    end

    assign entry_data[i] = data;
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];
  assign second_valid = entry_valid[1];
  assign second_data = entry_data[1];

  // Check the credit contract
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && entry_valid[ORQ_DEPTH-1]));
      assert (!(pop && !entry_valid[0]));
    end
  end

endmodule
