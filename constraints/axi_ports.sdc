# axi_clk interface

# AXI4-Lite register slave
set_port_budget $axi_arrival $axi_budget {s_axi_*}
