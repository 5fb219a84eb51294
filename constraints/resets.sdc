# Reset inputs

# The resets are asserted asynchronously and reach only the clear pins of their two-flop
# synchronizers. A zero delay on each one's own clock keeps the port constrained, and the bound
# below times it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]

# Bound the path from each reset pin to both synchronizer stages to 500 ps, so that an assertion
# reaches them within half a core_clk cycle whatever the clock latency.
set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n axi_rst_n}]

# Leave removal untimed because the synchronizer resolves the release.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
