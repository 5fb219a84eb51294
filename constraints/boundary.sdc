# Drivers, loads and port references

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

proc set_port_budget {arrival budget ports} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}
