// Sequential cells of the kit for zero-delay simulation

`timescale 1ns/1ps

// Flops update by non-blocking assignment, so that every flop of a clock edge
// samples before any of them changes, whatever the depth of its clock tree.
// Where both set and reset are low, the set wins, as in the Liberty.

// Flops
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule

// Scan flops
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Latches
module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

// Clock gates
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
