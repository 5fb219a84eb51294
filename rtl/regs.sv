// Register slave

module regs #(
  parameter int unsigned ORQ_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst,
  input  logic         axi_rst,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic [191:0] owner_rows,
  output logic [7:0]   enable,
  output logic         write_valid,
  output logic [4:0]   write_counter,
  output logic [31:0]  write_data,
  output logic [4:0]   read_counter,
  input  logic [31:0]  read_value,
  input  logic         ordered_idle,
  input  logic         table_full,
  input  logic [7:0]   almost_full,
  input  logic [7:0]   tag_error,
  input  logic [31:0]  retired_total,
  input  logic [31:0]  accepted_total
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h5044, 8'h01, 8'(ORQ_DEPTH)};

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_ENABLE = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERROR = 10'h003;
  localparam logic [9:0] WORD_RETIRED = 10'h004;
  localparam logic [9:0] WORD_ACCEPTED = 10'h005;
  localparam logic [6:0] BLOCK_OWNER_ROW = 7'h02;
  localparam logic [4:0] BLOCK_COUNTER = 5'h01;

  logic        aw_full;
  logic        aw_full_next;
  logic [9:0]  write_word;
  logic        w_full;
  logic        w_full_next;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_full;
  logic [9:0]  read_word;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        awready_register;
  logic        wready_register;
  logic        arready_register;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_execute;

  logic        phase_toggle;
  logic        phase_copy;
  logic        first_half;
  logic        core_write;
  logic        core_read;
  logic        write_applied;
  logic        write_dropped;
  logic        read_dropped;
  logic [31:0] read_mux;
  logic [31:0] core_read_data;
  logic        core_read_clk;
  logic        counter_write;
  logic        counter_write_clk;

  logic [23:0] owner_row [8];
  logic [7:0]  error;
  logic [7:0]  error_clear;

  // Bring the core reset to axi_clk for the ready outputs
  // The AXI master stays out of a core reset, so a core reset moves the
  // readies only just after an axi_clk edge: the bit synchronizer samples
  // core_rst, and the readies are low from the second axi_clk edge after
  // core_rst rises until the second axi_clk edge after it falls. The release
  // is a timed core_clk to axi_clk path.
  logic        core_rst_axi;

  sync_bit u_sync (
    .clk (axi_clk),
    .d   (core_rst),
    .q   (core_rst_axi)
  );

  // Drop the ready outputs in an AXI reset at once, and in a core reset at axi_clk edges
  assign s_axi_awready = awready_register && !axi_rst && !core_rst_axi;
  assign s_axi_wready = wready_register && !axi_rst && !core_rst_axi;
  assign s_axi_arready = arready_register && !axi_rst && !core_rst_axi;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // Execute a write once address and data are held and no response waits
  assign write_execute = aw_full && w_full && !s_axi_bvalid;

  assign aw_full_next = aw_take || (aw_full && !write_execute);
  assign w_full_next = w_take || (w_full && !write_execute);
  assign bvalid_next = write_execute || (s_axi_bvalid && !s_axi_bready);
  assign rvalid_next = ar_full || (s_axi_rvalid && !s_axi_rready);

  // Track the AXI handshakes
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      awready_register <= 1'b0;
      wready_register <= 1'b0;
      arready_register <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_take;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      awready_register <= !aw_full_next;
      wready_register <= !w_full_next;
      arready_register <= !(ar_take || rvalid_next);
    end
  end

  // Hold word addresses and data
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_take) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  // Answer from the core step
  always_ff @(posedge axi_clk) begin
    if (write_execute) begin
      s_axi_bresp <= (write_dropped || w_strobe != 4'hF) ? RESP_SLVERR : RESP_OKAY;
    end
    if (ar_full) begin
      s_axi_rdata <= read_dropped ? 32'd0 : core_read_data;
      s_axi_rresp <= read_dropped ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Find the core cycle that starts at an axi_clk edge
  always_ff @(posedge axi_clk) begin
    phase_toggle <= !phase_toggle;
  end

  always_ff @(posedge core_clk) begin
    phase_copy <= phase_toggle;
  end

  assign first_half = phase_toggle != phase_copy;
  assign core_write = first_half && write_execute;
  assign core_read = first_half && ar_full;
  assign write_applied = core_write && !core_rst && w_strobe == 4'hF;

  // Record steps dropped by a core reset
  always_ff @(posedge core_clk) begin
    write_dropped <= core_write && core_rst;
    read_dropped <= core_read && core_rst;
  end

  // Decode the write
  assign counter_write = write_applied && write_word[9:5] == BLOCK_COUNTER;
  assign error_clear = (write_applied && write_word == WORD_ERROR) ? w_data[7:0] : 8'd0;

  // Update the register storage
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable <= 8'hFF;
      error <= 8'd0;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          owner_row[r][3*c +: 3] <= 3'((c + 3 * r) % 8);
        end
      end
    end else begin
      if (write_applied && write_word == WORD_ENABLE) begin
        enable <= w_data[7:0];
      end
      for (int r = 0; r < 8; r++) begin
        if (write_applied && write_word == {BLOCK_OWNER_ROW, 3'(r)}) begin
          owner_row[r] <= w_data[23:0];
        end
      end
      error <= (error & ~error_clear) | tag_error;
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      owner_rows[24*r +: 24] = owner_row[r];
    end
  end

  // Pass counter writes on
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= counter_write;
    end
  end

  clock_gate u_gate_counter_write (
    .clk         (core_clk),
    .enable      (counter_write),
    .test_enable (scan_en),
    .gated_clk   (counter_write_clk)
  );

  always_ff @(posedge counter_write_clk) begin
    write_counter <= write_word[4:0];
    write_data <= w_data;
  end

  // Select the read data
  assign read_counter = read_word[4:0];

  always_comb begin
    read_mux = 32'd0;
    if (read_word == WORD_ID) begin
      read_mux = ID_VALUE;
    end else if (read_word == WORD_ENABLE) begin
      read_mux = {24'd0, enable};
    end else if (read_word == WORD_STATUS) begin
      read_mux = {16'd0, almost_full, 6'd0, table_full, ordered_idle};
    end else if (read_word == WORD_ERROR) begin
      read_mux = {24'd0, error};
    end else if (read_word == WORD_RETIRED) begin
      read_mux = retired_total;
    end else if (read_word == WORD_ACCEPTED) begin
      read_mux = accepted_total;
    end else if (read_word[9:3] == BLOCK_OWNER_ROW) begin
      read_mux = {8'd0, owner_row[read_word[2:0]]};
    end else if (read_word[9:5] == BLOCK_COUNTER) begin
      read_mux = read_value;
    end
  end

  // Sample the read in the core step
  clock_gate u_gate_core_read (
    .clk         (core_clk),
    .enable      (core_read),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    core_read_data <= read_mux;
  end

endmodule
