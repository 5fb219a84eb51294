# Scan ports

set_port_budget $core_arrival $test_budget {scan_en}

# Chains 0 to 14 shift on core_clk and chain 15 on axi_clk, as they are stitched.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} { set arrival $axi_arrival } else { set arrival $core_arrival }
  set_port_budget $arrival $test_budget [list scan_in[$chain] scan_out[$chain]]
}
