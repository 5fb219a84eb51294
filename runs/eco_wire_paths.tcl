# Paths of the CONTROL bit

# Run from the project's root with openroad, on the revision's final DEF with
# the parasitics of its sign-off run and the functional SDC:
#   PATHS_CORNER=SS PATHS_OUT=<file> openroad -exit runs/eco_wire_paths.tcl
# The sign-off run's copies of the sequential libraries are read where it
# has them, so that the clock gates are timed as sign-off times them.
set corner $::env(PATHS_CORNER)
set run [expr {[info exists ::env(PATHS_RUN)] ? $::env(PATHS_RUN) : "build/signoff/primdist-eco"}]
set def [expr {[info exists ::env(PATHS_DEF)] ? $::env(PATHS_DEF) : "build/eco/pnr/7_eco.def"}]
set out $::env(PATHS_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views, the layout and the extracted wires
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {[file exists $run/liberty$lib]} {
      set lib $run/liberty$lib
    }
    read_liberty $lib
  }
}
read_liberty build/views/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def
read_spef $run/parasitics/$corner.spef

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Report the bit's paths: to the master, back into the read data, and in
set control [get_cells {u_regs.run_retire_off$_SDFFE_PP0P_}]
set stream [open $out w]
puts $stream "CONTROL bit paths, func at $corner, $def with $run/parasitics/$corner.spef"
close $stream
foreach {label kind selection} [list \
    to_master max [list -from [get_pins -of_objects $control -filter "name == CLK"] \
      -to [get_pins {u_master.token_out_next_sole$_DFF_P_/D}]] \
    to_read_data max [list -from [get_pins -of_objects $control -filter "name == CLK"] \
      -to [get_pins {u_regs.core_read_data[0]$_DFF_P_/D}]] \
    into_bit max [list -to [get_pins -of_objects $control -filter "name == D"]] \
    to_master min [list -from [get_pins -of_objects $control -filter "name == CLK"] \
      -to [get_pins {u_master.token_out_next_sole$_DFF_P_/D}]]] {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$selection]
  if {![llength $paths]} {
    puts "\[paths\] $label $kind: no path"
    error "no $label path"
  }
  set line [format "%-14s %-3s slack_ps %7.1f" $label $kind [get_property [lindex $paths 0] slack]]
  puts "\[paths\] $line"
  set stream [open $out a]
  puts $stream "\n=== $line"
  close $stream
  report_checks -path_delay $kind {*}$selection -format full_clock -fields {capacitance slew} -digits 1 >> $out
}
