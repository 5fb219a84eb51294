// Work FIFO

module work_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic        credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        almost_full
);

  localparam int unsigned ALMOST_FULL_LEVEL = 120;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic [3:0]  credits;
  logic        credit_in;
  logic        read;
  logic        read_pending;
  logic [63:0] read_data;

  // Read when an item and a credit are held
  assign read = (count != 8'd0) && (credits != 4'd0);

  sram_1r1w u_ram (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data)
  );

  // Advance pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // Count items
  always_comb begin
    count_next = count;
    if (write_enable && !read) begin
      count_next = count + 8'd1;
    end else if (!write_enable && read) begin
      count_next = count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
      almost_full <= 1'b0;
    end else begin
      count <= count_next;
      almost_full <= count_next >= 8'(ALMOST_FULL_LEVEL);
    end
  end

  // Count work credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 4'd0;
    end else begin
      credit_in <= credit;
      if (credit_in && !read) begin
        credits <= credits + 4'd1;
      end else if (!credit_in && read) begin
        credits <= credits - 4'd1;
      end
    end
  end

  // Register the read item
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_pending <= read;
      out_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= read_data;
  end

  // Check bounds
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count <= 8'd128);
      assert (credits <= 4'd8);
    end
  end

endmodule
