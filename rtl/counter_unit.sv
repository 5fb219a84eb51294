// Counter unit
module counter_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [7:0]       release_valid,
  input  logic [7:0][31:0] release_data,

  input  logic             write_valid,
  input  logic [4:0]       write_counter,
  input  logic [31:0]      write_data,

  input  logic [4:0]       read_counter,
  output logic [31:0]      read_value,

  output logic [7:0]       offset_valid,
  output logic [31:0]      offset_data,
  output logic             busy
);

  localparam int COUNTERS = 32;

  localparam logic [2:0] OP_ADD      = 3'd1;
  localparam logic [2:0] OP_SUBTRACT = 3'd2;

  logic [31:0] merged_data;
  logic        merged_valid;

  logic        input_valid;
  logic [7:0]  input_source;
  logic [31:0] input_data;
  logic        input_clock;
  logic [4:0]  input_counter;
  logic [2:0]  input_op;
  logic [23:0] input_amount;

  logic        write_bypass;
  logic [31:0] base;
  logic        subtract;
  logic [31:0] operand;
  logic [31:0] result;
  logic        unused_carry;
  logic        offset_clock;

  logic [31:0] counter_value [COUNTERS];

  // Merge the release pipes
  always_comb begin
    merged_data = 32'd0;
    for (int i = 0; i < 8; i++) begin
      merged_data = merged_data | release_data[i];
    end
  end

  assign merged_valid = |release_valid;

  // Register the merged release
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid  <= 1'b0;
      input_source <= 8'd0;
    end else begin
      input_valid  <= merged_valid;
      input_source <= release_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= merged_data;
  end

  assign input_counter = input_data[31:27];
  assign input_op      = input_data[26:24];
  assign input_amount  = input_data[23:0];
  assign busy          = input_valid;

  // Read the counter, taking a register write on the same counter first
  assign write_bypass = write_valid && (write_counter == input_counter);
  assign base         = write_bypass ? write_data : counter_value[input_counter];

  // Add or subtract with one carry chain
  assign subtract = (input_op == OP_SUBTRACT);

  always_comb begin
    case (input_op)
      OP_ADD:      operand = {8'd0, input_amount};
      OP_SUBTRACT: operand = ~{8'd0, input_amount};
      default:     operand = 32'd0;
    endcase
  end

  // Carry the subtract's +1 in through a constant low bit
  assign {result, unused_carry} = {base, 1'b1} + {operand, subtract};

  // Update the counters
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        release_hit;
    logic        write_hit;
    logic        gated_clock;
    logic [31:0] value;

    assign release_hit = input_valid && (input_counter == 5'(n));
    assign write_hit   = write_valid && (write_counter == 5'(n));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || release_hit || write_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (rst) begin
        value <= 32'd0;
      end else if (release_hit) begin
        value <= result;
      end else begin
        value <= write_data;
      end
    end

    assign counter_value[n] = value;
  end

  // Return the value before the operation
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 8'd0;
    end else begin
      offset_valid <= input_source;
    end
  end

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset_data <= base;
  end

  // Read a counter for the register side
  assign read_value = counter_value[read_counter];

  // Check that releases arrive one at a time
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((release_valid & (release_valid - 8'd1)) == 8'd0);
    end
  end

endmodule
