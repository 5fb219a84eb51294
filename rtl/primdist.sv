// Primitive distributor

module primdist #(
  parameter int unsigned ORQ_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         pa_valid,
  input  logic [127:0] pa_desc,
  output logic         pa_ready,

  output logic         e0_wk_valid,
  output logic [63:0]  e0_wk_data,
  input  logic         e0_wk_credit,
  input  logic         e0_rq_valid,
  input  logic [47:0]  e0_rq_data,
  output logic         e0_rq_credit,
  output logic         e0_of_valid,
  output logic [31:0]  e0_of_data,

  output logic         e1_wk_valid,
  output logic [63:0]  e1_wk_data,
  input  logic         e1_wk_credit,
  input  logic         e1_rq_valid,
  input  logic [47:0]  e1_rq_data,
  output logic         e1_rq_credit,
  output logic         e1_of_valid,
  output logic [31:0]  e1_of_data,

  output logic         e2_wk_valid,
  output logic [63:0]  e2_wk_data,
  input  logic         e2_wk_credit,
  input  logic         e2_rq_valid,
  input  logic [47:0]  e2_rq_data,
  output logic         e2_rq_credit,
  output logic         e2_of_valid,
  output logic [31:0]  e2_of_data,

  output logic         e3_wk_valid,
  output logic [63:0]  e3_wk_data,
  input  logic         e3_wk_credit,
  input  logic         e3_rq_valid,
  input  logic [47:0]  e3_rq_data,
  output logic         e3_rq_credit,
  output logic         e3_of_valid,
  output logic [31:0]  e3_of_data,

  output logic         e4_wk_valid,
  output logic [63:0]  e4_wk_data,
  input  logic         e4_wk_credit,
  input  logic         e4_rq_valid,
  input  logic [47:0]  e4_rq_data,
  output logic         e4_rq_credit,
  output logic         e4_of_valid,
  output logic [31:0]  e4_of_data,

  output logic         e5_wk_valid,
  output logic [63:0]  e5_wk_data,
  input  logic         e5_wk_credit,
  input  logic         e5_rq_valid,
  input  logic [47:0]  e5_rq_data,
  output logic         e5_rq_credit,
  output logic         e5_of_valid,
  output logic [31:0]  e5_of_data,

  output logic         e6_wk_valid,
  output logic [63:0]  e6_wk_data,
  input  logic         e6_wk_credit,
  input  logic         e6_rq_valid,
  input  logic [47:0]  e6_rq_data,
  output logic         e6_rq_credit,
  output logic         e6_of_valid,
  output logic [31:0]  e6_of_data,

  output logic         e7_wk_valid,
  output logic [63:0]  e7_wk_data,
  input  logic         e7_wk_credit,
  input  logic         e7_rq_valid,
  input  logic [47:0]  e7_rq_data,
  output logic         e7_rq_credit,
  output logic         e7_of_valid,
  output logic [31:0]  e7_of_data,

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

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_rst;
  logic         axi_rst;

  logic         issue_valid;
  logic [7:0]   issue_col_mask;
  logic [7:0]   issue_row_mask;
  logic [63:0]  issue_item;
  logic         issue_ordered;
  logic [7:0]   issue_ordinal;
  logic [15:0]  issue_tag;
  logic [31:0]  accepted_total;
  logic         unretired_zero;
  logic         buffer_ordered;
  logic         table_full;

  logic [1:0]   spine_valid;
  logic [7:0]   spine_col_mask [2];
  logic [7:0]   spine_row_mask [2];
  logic [63:0]  spine_item [2];

  logic         wk_valid [8];
  logic [63:0]  wk_data [8];
  logic         wk_credit [8];
  logic         rq_valid [8];
  logic [47:0]  rq_data [8];
  logic         rq_credit [8];
  logic         of_valid [8];
  logic [31:0]  of_data [8];

  logic [7:0]   hit_return;
  logic [7:0]   almost_full;
  logic [7:0]   release_valid;
  logic [7:0][31:0] release_data;
  logic [7:0]   release_busy;
  logic [7:0]   offset_valid;
  logic [31:0]  offset_data;
  logic [7:0]   tag_error;
  logic         counter_busy;

  logic [8:0]   ring_valid;
  logic [15:0]  ring_tag [9];
  logic [7:0]   ring_mask [9];

  logic         table_read_enable;
  logic [7:0]   table_read_ordinal;
  logic [15:0]  table_read_tag;
  logic [7:0]   table_read_mask;
  logic [8:0]   table_written_count;
  logic [1:0]   retire_count;
  logic [31:0]  retired_total;

  logic [191:0] owner_rows;
  logic [7:0]   enable;
  logic         counter_write_valid;
  logic [4:0]   counter_write_index;
  logic [31:0]  counter_write_data;
  logic [4:0]   counter_read_index;
  logic [31:0]  counter_read_value;
  logic         ordered_idle;

  // Tie off scan outputs until the chains are stitched after layout
  assign scan_out = 16'd0;

  // Connect engine ports
  assign wk_credit[0] = e0_wk_credit;
  assign rq_valid[0] = e0_rq_valid;
  assign rq_data[0] = e0_rq_data;
  assign e0_wk_valid = wk_valid[0];
  assign e0_wk_data = wk_data[0];
  assign e0_rq_credit = rq_credit[0];
  assign e0_of_valid = of_valid[0];
  assign e0_of_data = of_data[0];

  assign wk_credit[1] = e1_wk_credit;
  assign rq_valid[1] = e1_rq_valid;
  assign rq_data[1] = e1_rq_data;
  assign e1_wk_valid = wk_valid[1];
  assign e1_wk_data = wk_data[1];
  assign e1_rq_credit = rq_credit[1];
  assign e1_of_valid = of_valid[1];
  assign e1_of_data = of_data[1];

  assign wk_credit[2] = e2_wk_credit;
  assign rq_valid[2] = e2_rq_valid;
  assign rq_data[2] = e2_rq_data;
  assign e2_wk_valid = wk_valid[2];
  assign e2_wk_data = wk_data[2];
  assign e2_rq_credit = rq_credit[2];
  assign e2_of_valid = of_valid[2];
  assign e2_of_data = of_data[2];

  assign wk_credit[3] = e3_wk_credit;
  assign rq_valid[3] = e3_rq_valid;
  assign rq_data[3] = e3_rq_data;
  assign e3_wk_valid = wk_valid[3];
  assign e3_wk_data = wk_data[3];
  assign e3_rq_credit = rq_credit[3];
  assign e3_of_valid = of_valid[3];
  assign e3_of_data = of_data[3];

  assign wk_credit[4] = e4_wk_credit;
  assign rq_valid[4] = e4_rq_valid;
  assign rq_data[4] = e4_rq_data;
  assign e4_wk_valid = wk_valid[4];
  assign e4_wk_data = wk_data[4];
  assign e4_rq_credit = rq_credit[4];
  assign e4_of_valid = of_valid[4];
  assign e4_of_data = of_data[4];

  assign wk_credit[5] = e5_wk_credit;
  assign rq_valid[5] = e5_rq_valid;
  assign rq_data[5] = e5_rq_data;
  assign e5_wk_valid = wk_valid[5];
  assign e5_wk_data = wk_data[5];
  assign e5_rq_credit = rq_credit[5];
  assign e5_of_valid = of_valid[5];
  assign e5_of_data = of_data[5];

  assign wk_credit[6] = e6_wk_credit;
  assign rq_valid[6] = e6_rq_valid;
  assign rq_data[6] = e6_rq_data;
  assign e6_wk_valid = wk_valid[6];
  assign e6_wk_data = wk_data[6];
  assign e6_rq_credit = rq_credit[6];
  assign e6_of_valid = of_valid[6];
  assign e6_of_data = of_data[6];

  assign wk_credit[7] = e7_wk_credit;
  assign rq_valid[7] = e7_rq_valid;
  assign rq_data[7] = e7_rq_data;
  assign e7_wk_valid = wk_valid[7];
  assign e7_wk_data = wk_data[7];
  assign e7_rq_credit = rq_credit[7];
  assign e7_of_valid = of_valid[7];
  assign e7_of_data = of_data[7];

  // Synchronize resets
  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_axi_reset (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .rst   (axi_rst)
  );

  // Take primitives
  intake u_intake (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pa_valid       (pa_valid),
    .pa_desc        (pa_desc),
    .pa_ready       (pa_ready),
    .almost_full    (almost_full),
    .retire_count   (retire_count),
    .issue_valid    (issue_valid),
    .col_mask       (issue_col_mask),
    .row_mask       (issue_row_mask),
    .item           (issue_item),
    .ordered        (issue_ordered),
    .ordinal        (issue_ordinal),
    .tag            (issue_tag),
    .accepted_total (accepted_total),
    .unretired_zero (unretired_zero),
    .buffer_ordered (buffer_ordered),
    .table_full     (table_full)
  );

  // Broadcast west and east
  spine u_spine_west (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (issue_valid),
    .in_col_mask  (issue_col_mask),
    .in_row_mask  (issue_row_mask),
    .in_item      (issue_item),
    .out_valid    (spine_valid[0]),
    .out_col_mask (spine_col_mask[0]),
    .out_row_mask (spine_row_mask[0]),
    .out_item     (spine_item[0])
  );

  spine u_spine_east (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (issue_valid),
    .in_col_mask  (issue_col_mask),
    .in_row_mask  (issue_row_mask),
    .in_item      (issue_item),
    .out_valid    (spine_valid[1]),
    .out_col_mask (spine_col_mask[1]),
    .out_row_mask (spine_row_mask[1]),
    .out_item     (spine_item[1])
  );

  // Build slices, station N after station N-1
  for (genvar n = 0; n < 8; n++) begin : g_slice
    slice #(
      .ENGINE    (n),
      .ORQ_DEPTH (ORQ_DEPTH)
    ) u_slice (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .spine_valid     (spine_valid[n / 4]),
      .spine_col_mask  (spine_col_mask[n / 4]),
      .spine_row_mask  (spine_row_mask[n / 4]),
      .spine_item      (spine_item[n / 4]),
      .owner_rows      (owner_rows),
      .enable          (enable[n]),
      .hit_return      (hit_return[n]),
      .almost_full     (almost_full[n]),
      .wk_valid        (wk_valid[n]),
      .wk_data         (wk_data[n]),
      .wk_credit       (wk_credit[n]),
      .rq_valid        (rq_valid[n]),
      .rq_data         (rq_data[n]),
      .rq_credit       (rq_credit[n]),
      .of_valid        (of_valid[n]),
      .of_data         (of_data[n]),
      .token_in_valid  (ring_valid[(n + 8) % 9]),
      .token_in_tag    (ring_tag[(n + 8) % 9]),
      .token_in_mask   (ring_mask[(n + 8) % 9]),
      .token_out_valid (ring_valid[n]),
      .token_out_tag   (ring_tag[n]),
      .token_out_mask  (ring_mask[n]),
      .release_valid   (release_valid[n]),
      .release_data    (release_data[n]),
      .release_busy    (release_busy[n]),
      .offset_valid    (offset_valid[n]),
      .offset_data     (offset_data),
      .tag_error       (tag_error[n])
    );
  end

  // Close the ring
  ring_master u_master (
    .clk             (core_clk),
    .rst             (core_rst),
    .token_in_valid  (ring_valid[7]),
    .token_in_tag    (ring_tag[7]),
    .token_in_mask   (ring_mask[7]),
    .token_out_valid (ring_valid[8]),
    .token_out_tag   (ring_tag[8]),
    .token_out_mask  (ring_mask[8]),
    .read_enable     (table_read_enable),
    .read_ordinal    (table_read_ordinal),
    .read_tag        (table_read_tag),
    .read_mask       (table_read_mask),
    .written_count   (table_written_count),
    .retire_count    (retire_count),
    .retired_total   (retired_total)
  );

  // Record ordered primitives
  order_table u_table (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .issue_ordered (issue_ordered),
    .issue_ordinal (issue_ordinal),
    .issue_tag     (issue_tag),
    .hits          (hit_return),
    .read_enable   (table_read_enable),
    .read_ordinal  (table_read_ordinal),
    .read_tag      (table_read_tag),
    .read_mask     (table_read_mask),
    .written_count (table_written_count)
  );

  // Apply releases to counters
  counter_unit u_counter (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .release_valid (release_valid),
    .release_data  (release_data),
    .write_valid   (counter_write_valid),
    .write_counter (counter_write_index),
    .write_data    (counter_write_data),
    .read_counter  (counter_read_index),
    .read_value    (counter_read_value),
    .offset_valid  (offset_valid),
    .offset_data   (offset_data),
    .busy          (counter_busy)
  );

  // Serve the registers
  // No ordered primitive is taken and unretired: none in the input buffer or the table,
  // and no release or counter step under way
  assign ordered_idle = unretired_zero && !buffer_ordered && !(|release_busy) && !counter_busy;

  regs #(
    .ORQ_DEPTH (ORQ_DEPTH)
  ) u_regs (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst       (core_rst),
    .axi_rst        (axi_rst),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .owner_rows     (owner_rows),
    .enable         (enable),
    .write_valid    (counter_write_valid),
    .write_counter  (counter_write_index),
    .write_data     (counter_write_data),
    .read_counter   (counter_read_index),
    .read_value     (counter_read_value),
    .ordered_idle   (ordered_idle),
    .table_full     (table_full),
    .almost_full    (almost_full),
    .tag_error      (tag_error),
    .retired_total  (retired_total),
    .accepted_total (accepted_total)
  );

  // Check that one token at most is on the ring
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert ($countones(ring_valid) <= 1);
    end
  end

endmodule
