// Engine slice

module slice #(
  parameter int unsigned ENGINE = 0,
  parameter int unsigned ORQ_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         spine_valid,
  input  logic [7:0]   spine_col_mask,
  input  logic [7:0]   spine_row_mask,
  input  logic [63:0]  spine_item,
  input  logic [191:0] owner_rows,
  input  logic         enable,
  output logic         hit_return,
  output logic         almost_full,
  output logic         wk_valid,
  output logic [63:0]  wk_data,
  input  logic         wk_credit,
  input  logic         rq_valid,
  input  logic [47:0]  rq_data,
  output logic         rq_credit,
  output logic         of_valid,
  output logic [31:0]  of_data,
  input  logic         token_in_valid,
  input  logic [15:0]  token_in_tag,
  input  logic [7:0]   token_in_mask,
  output logic         token_out_valid,
  output logic [15:0]  token_out_tag,
  output logic [7:0]   token_out_mask,
  output logic         release_valid,
  output logic [31:0]  release_data,
  output logic         release_busy,
  input  logic         offset_valid,
  input  logic [31:0]  offset_data,
  output logic         tag_error
);

  localparam logic [2:0] ENGINE_ID = 3'(ENGINE);
  localparam int unsigned CREDIT_WAIT = 16;

  logic [63:0] own;
  logic        enable_copy;
  logic [63:0] tiles;
  logic        box_valid;
  logic        box_hit;
  logic [63:0] box_item;
  logic        box_clk;
  logic        box_write;

  logic        request_valid;
  logic [47:0] request_data;
  logic        head_valid;
  logic [47:0] head_data;
  logic        second_valid;
  logic [47:0] second_data;
  logic        station_release;
  logic        station_tag_error;

  logic        release_pipe_valid;
  logic [31:0] release_pipe_data;
  logic        release_pipe_clk;
  logic        release_middle_load;
  logic        release_middle_clk;

  logic        offset_pipe_valid;
  logic [31:0] offset_pipe_data;
  logic        offset_pipe_clk;

  logic [4:0]  credit_wait;
  logic [3:0]  credits_pending;
  logic        credit_send;
  logic        credit_pulse;

  // Copy ownership and enable
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        own[8*r+c] <= owner_rows[24*r+3*c +: 3] == ENGINE_ID;
      end
    end
    enable_copy <= enable;
  end

  // Test the box against owned tiles
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        tiles[8*r+c] = spine_row_mask[r] && spine_col_mask[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      box_valid <= 1'b0;
      box_hit <= 1'b0;
    end else begin
      box_valid <= spine_valid;
      box_hit <= enable_copy && |(own & tiles);
    end
  end

  clock_gate u_gate_box (
    .clk         (clk),
    .enable      (spine_valid),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_item <= spine_item;
  end

  // Write hits into the FIFO
  assign box_write = box_valid && box_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_return <= 1'b0;
    end else begin
      hit_return <= box_write;
    end
  end

  work_fifo u_fifo (
    .clk          (clk),
    .rst          (rst),
    .write_enable (box_write),
    .write_data   (box_item),
    .credit       (wk_credit),
    .out_valid    (wk_valid),
    .out_data     (wk_data),
    .almost_full  (almost_full)
  );

  // Take requests
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= rq_data;
  end

  request_queue #(
    .ORQ_DEPTH (ORQ_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (request_valid),
    .push_data    (request_data),
    .pop          (station_release),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .second_valid (second_valid),
    .second_data  (second_data)
  );

  // Pass the token
  hop_station #(
    .STATION (ENGINE)
  ) u_station (
    .clk             (clk),
    .rst             (rst),
    .token_in_valid  (token_in_valid),
    .token_in_tag    (token_in_tag),
    .token_in_mask   (token_in_mask),
    .token_out_valid (token_out_valid),
    .token_out_tag   (token_out_tag),
    .token_out_mask  (token_out_mask),
    .head_valid      (head_valid),
    .head_tag        (head_data[47:32]),
    .release_head    (station_release),
    .tag_error       (station_tag_error)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= station_tag_error;
    end
  end

  // Stage the release
  always_ff @(posedge clk) begin
    if (rst) begin
      release_pipe_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_pipe_valid <= station_release;
      release_valid <= release_pipe_valid;
    end
  end

  clock_gate u_gate_release_pipe (
    .clk         (clk),
    .enable      (station_release),
    .test_enable (scan_en),
    .gated_clk   (release_pipe_clk)
  );

  always_ff @(posedge release_pipe_clk) begin
    release_pipe_data <= head_data[31:0];
  end

  // Clear the middle data when it empties, because the counter unit ORs all eight.
  // The gate also opens in reset so that the data start at zero.
  assign release_middle_load = release_pipe_valid || release_valid || rst;

  clock_gate u_gate_release_middle (
    .clk         (clk),
    .enable      (release_middle_load),
    .test_enable (scan_en),
    .gated_clk   (release_middle_clk)
  );

  always_ff @(posedge release_middle_clk) begin
    if (release_pipe_valid && !rst) begin
      release_data <= release_pipe_data;
    end else begin
      release_data <= 32'd0;
    end
  end

  assign release_busy = release_pipe_valid || release_valid;

  // Stage the offset
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_pipe_valid <= 1'b0;
      of_valid <= 1'b0;
    end else begin
      offset_pipe_valid <= offset_valid;
      of_valid <= offset_pipe_valid;
    end
  end

  clock_gate u_gate_offset_pipe (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_pipe_clk)
  );

  always_ff @(posedge offset_pipe_clk) begin
    offset_pipe_data <= offset_data;
  end

  always_ff @(posedge clk) begin
    of_data <= offset_pipe_data;
  end

  // Grant request credits after the reset wait
  assign credit_send = (credit_wait == 5'(CREDIT_WAIT)) && (credits_pending != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_wait <= 5'd0;
      credits_pending <= 4'(ORQ_DEPTH);
      credit_pulse <= 1'b0;
    end else begin
      if (credit_wait != 5'(CREDIT_WAIT)) begin
        credit_wait <= credit_wait + 5'd1;
      end
      if (station_release && !credit_send) begin
        credits_pending <= credits_pending + 4'd1;
      end else if (!station_release && credit_send) begin
        credits_pending <= credits_pending - 4'd1;
      end
      credit_pulse <= credit_send;
    end
  end

  assign rq_credit = credit_pulse && !rst;

endmodule
