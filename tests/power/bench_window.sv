// Power window in the locked testbench

bind primdist_tb power_window power_window (
  .core_clk(core_clk),
  .axi_clk(axi_clk),
  .core_rst_n(core_rst_n),
  .axi_rst_n(axi_rst_n),
  .open()
);
