// Register file with free read data, for proofs of the logic around it
// The proof then holds for any value that the memory returns.

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);

  (* anyseq *) wire [63:0] free_data;
  assign rdata_out = free_data;

endmodule
