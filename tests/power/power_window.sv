// Power measurement window

`timescale 1ns/1ps

module power_window (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  output logic open
);

  // Record every net from time 0
  initial begin
    string file;
    if ($value$plusargs("power_saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0);
    end
  end

  // Open after the first release of both resets
  // The window opens a fifth of a cycle after both release edges, where a
  // zero-delay netlist has no events, so that a run stopped there and a run
  // to the end share every transition before it.
  initial begin
    open = 1'b0;
    #0.05;
    wait (core_rst_n === 1'b0 && axi_rst_n === 1'b0);
    wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
    fork
      repeat (2) @(posedge core_clk);
      repeat (2) @(posedge axi_clk);
    join
    @(posedge core_clk);
    #0.2;
    open = 1'b1;
    $display("power window: open at %0.3f ns", $realtime);
    if ($test$plusargs("power_stop_at_open")) $finish;
  end

  final $display("power window: closed at %0.3f ns", $realtime);

endmodule
