# Worst paths by group

# Run from the project's root with openroad, on the final DEF with a
# sign-off run's parasitics and the mode's SDC. The sign-off run's copies of
# the sequential libraries are read where it has them, so that the clock
# gates are timed as sign-off times them.
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set run [expr {[info exists ::env(PATHS_RUN)] ? $::env(PATHS_RUN) : "build/signoff/primdist"}]
set def [expr {[info exists ::env(PATHS_DEF)] ? $::env(PATHS_DEF) : "build/pnr/6_final.def"}]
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

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_clocks [get_pins -of_objects $macros -filter "name =~ *clk"]
set register_clocks [all_registers -edge_triggered -clock_pins]
set register_data [all_registers -edge_triggered -data_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Report the worst path of a selection, whatever its path group
proc worst {file label kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  set stream [open $file a]
  if {[llength $paths] == 0} {
    puts "\[paths\] $label $kind none"
    puts $stream "\n=== $label ($kind): no path"
    close $stream
    return
  }
  set best [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $best slack]} {
      set best $path
    }
  }
  set from [get_full_name [get_property $best startpoint]]
  set to [get_full_name [get_property $best endpoint]]
  set line [format "%-22s %-3s slack_ps %7.1f from %s to %s" $label $kind [get_property $best slack] $from $to]
  puts "\[paths\] $line"
  puts $stream "\n=== $line"
  close $stream
  set endpoint [get_property $best endpoint]
  report_checks -path_delay $kind -through $endpoint -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock -digits 1 {*}$args >> $file
}

# Summary and excerpts by group
foreach kind {max min} {
  set file $out\_$kind.rpt
  file delete -force $file
  puts "\[paths\] $mode at $corner, [expr {$kind eq "max" ? "setup" : "hold"}], into $file"
  set groups [list \
    register_to_register [list -from $register_clocks -to $register_data] \
    input_to_register [list -from $inputs -to $register_data] \
    register_to_output [list -from $register_clocks -to $outputs] \
    into_macros [list -to $macro_inputs] \
    out_of_macros [list -from $macro_clocks] \
    core_to_axi [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
    core_to_axi_registers [list -from [all_registers -clock core_clk -edge_triggered -clock_pins] \
      -to [all_registers -clock axi_clk -edge_triggered -data_pins]] \
    axi_to_core [list -from [get_clocks axi_clk] -to [get_clocks core_clk]]]
  foreach {label selection} $groups {
    worst $file $label $kind {*}$selection
  }
}
