// Ring master
module ring_master (
  input  logic        clk,
  input  logic        rst,

  input  logic        token_in_valid,
  input  logic [15:0] token_in_tag,
  input  logic [7:0]  token_in_mask,
  output logic        token_out_valid,
  output logic [15:0] token_out_tag,
  output logic [7:0]  token_out_mask,

  output logic        read_enable,
  output logic [7:0]  read_ordinal,
  input  logic [15:0] read_tag,
  input  logic [7:0]  read_mask,
  input  logic [8:0]  written_count,

  output logic [1:0]  retire_count,
  output logic [31:0] retired_total
);

  localparam int         WINDOW_DEPTH = 4;
  localparam logic [3:0] TOKEN_PHASE  = 4'd8;

  logic [3:0]  phase;
  logic        busy;

  logic [8:0]  read_pointer;
  logic        read_pending;

  // Window, entry 0 is the head and entry 1 the next ordinal
  logic [2:0]  window_count;
  logic [15:0] window_tag  [WINDOW_DEPTH];
  logic [7:0]  window_mask [WINDOW_DEPTH];

  logic        token_slot;
  logic        token_held;
  logic        head_present;
  logic        head_owned;
  logic        head_empty;
  logic        reload;
  logic        retire_token;
  logic        retire_head;
  logic        load_head;
  logic        pop;
  logic        push;
  logic [1:0]  retired_now;

  // Count the ring phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= TOKEN_PHASE;
    end else if (phase == TOKEN_PHASE) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Decode the token slot
  assign token_slot   = (phase == TOKEN_PHASE);
  assign token_held   = busy && (token_in_mask != 8'd0);
  assign head_present = (window_count != 3'd0);
  assign head_owned   = head_present && (window_mask[0] != 8'd0);
  assign head_empty   = head_present && (window_mask[0] == 8'd0);

  // Retire and reload
  assign reload       = token_slot && !token_held;
  assign retire_token = reload && busy;
  assign load_head    = reload && head_owned;
  assign retire_head  = head_empty && (reload || !busy);
  assign retired_now  = {retire_token && retire_head, retire_token ^ retire_head};

  assign pop  = load_head || retire_head;
  assign push = read_pending;

  // Drive the ring register
  always_ff @(posedge clk) begin
    if (rst) begin
      token_out_valid <= 1'b0;
    end else if (token_held) begin
      token_out_valid <= token_slot && token_in_valid;
    end else begin
      token_out_valid <= load_head;
    end
  end

  always_ff @(posedge clk) begin
    if (token_held) begin
      token_out_tag  <= token_in_tag;
      token_out_mask <= token_in_mask;
    end else begin
      token_out_tag  <= window_tag[0];
      token_out_mask <= window_mask[0];
    end
  end

  // Track the entry on the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (token_slot) begin
      busy <= token_held || head_owned;
    end
  end

  // Read the table ahead of the window
  assign read_enable  = (written_count != read_pointer) &&
                        ((window_count + {2'b0, read_pending}) < 3'd4);
  assign read_ordinal = read_pointer[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {8'd0, read_enable};
      read_pending <= read_enable;
    end
  end

  // Shift the window on a pop, fill behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (pop) begin
        if (push && window_count == 3'(i + 1)) begin
          window_tag[i]  <= read_tag;
          window_mask[i] <= read_mask;
        end else if (i < WINDOW_DEPTH - 1) begin
          window_tag[i]  <= window_tag[i + 1];
          window_mask[i] <= window_mask[i + 1];
        end
      end else if (push && window_count == 3'(i)) begin
        window_tag[i]  <= read_tag;
        window_mask[i] <= read_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= 3'd0;
    end else begin
      window_count <= window_count + {2'b0, push} - {2'b0, pop};
    end
  end

  // Count retirements
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_count  <= 2'd0;
      retired_total <= 32'd0;
    end else begin
      retire_count  <= retired_now;
      retired_total <= retired_total + {30'd0, retire_count};
    end
  end

  // Check the slot pattern and the window bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!token_slot || (token_in_valid == busy));
      assert (token_slot || !token_in_valid);
      assert (!(push && !pop && window_count == 3'(WINDOW_DEPTH)));
    end
  end

endmodule
