# Reset release paths

# The core reset synchronizer's second stage rises only through its clock, at
# the release, and falls only through its asynchronous clear, which the reset
# ports' bound times. Its clocked fall, which would raise the core reset and
# drop the AXI readies, is false: an assertion in the synchronizer checks that
# the second stage is never set while the first is clear.
set_false_path -from [get_pins {u_core_reset.stage_second$_DFF_PN0_/CLK}] \
  -rise_through [get_pins {u_core_reset.stage_second$_DFF_PN0_/QN}] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_arready}]
