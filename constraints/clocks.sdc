# Clocks and derates

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register file has only a typical view, so it is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
