// Order table
module order_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        issue_ordered,
  input  logic [7:0]  issue_ordinal,
  input  logic [15:0] issue_tag,
  input  logic [7:0]  hits,

  input  logic        read_enable,
  input  logic [7:0]  read_ordinal,
  output logic [15:0] read_tag,
  output logic [7:0]  read_mask,
  output logic [8:0]  written_count
);

  localparam int STAGES = 5;

  logic        stage_ordered [1:STAGES];
  logic        stage_clock   [1:STAGES];
  logic [7:0]  last_ordinal;
  logic [15:0] last_tag;
  logic [7:0]  hit_mask;

  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic        read_bank;
  logic [23:0] bank_entry  [2];
  logic [39:0] unused_read [2];

  // Delay the issue to meet the hit bits
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic        load;
    logic [7:0]  ordinal_in;
    logic [15:0] tag_in;
    logic [7:0]  ordinal;
    logic [15:0] tag;

    if (k == 1) begin : g_first
      assign load       = issue_ordered;
      assign ordinal_in = issue_ordinal;
      assign tag_in     = issue_tag;
    end else begin : g_next
      assign load       = stage_ordered[k - 1];
      assign ordinal_in = g_stage[k - 1].ordinal;
      assign tag_in     = g_stage[k - 1].tag;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_ordered[k] <= 1'b0;
      end else begin
        stage_ordered[k] <= load;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );

    always_ff @(posedge stage_clock[k]) begin
      ordinal <= ordinal_in;
      tag     <= tag_in;
    end
  end

  assign last_ordinal = g_stage[STAGES].ordinal;
  assign last_tag     = g_stage[STAGES].tag;

  // Capture the hit bits beside the last stage
  always_ff @(posedge clk) begin
    hit_mask <= hits;
  end

  // Write the entry into bank ordinal[0]
  assign write_valid   = stage_ordered[STAGES];
  assign write_address = last_ordinal[7:1];
  assign write_data    = {40'd0, hit_mask, last_tag};

  always_ff @(posedge clk) begin
    if (rst) begin
      written_count <= 9'd0;
    end else begin
      written_count <= written_count + {8'd0, write_valid};
    end
  end

  // Store even ordinals in bank 0, odd in bank 1
  sram_1r1w u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable && !read_ordinal[0]),
    .read_address  (read_ordinal[7:1]),
    .read_data     ({unused_read[0], bank_entry[0]}),
    .write_enable  (write_valid && !last_ordinal[0]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  sram_1r1w u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable && read_ordinal[0]),
    .read_address  (read_ordinal[7:1]),
    .read_data     ({unused_read[1], bank_entry[1]}),
    .write_enable  (write_valid && last_ordinal[0]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Select the bank that was read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_ordinal[0];
    end
  end

  assign read_tag  = bank_entry[read_bank][15:0];
  assign read_mask = bank_entry[read_bank][23:16];

endmodule
