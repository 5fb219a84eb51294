# primdist-fast synthesis

set out_dir $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner in all three flavours, macro last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)

# Port budgets count from the registers' mean clock arrival, so the tree's depth cancels at the
# ports. Give the estimate no tree latency, or it takes that depth from every output path and adds
# it to every input path.
set_layout_estimate -figures {latency 0}

# Bar the platform's weak cells, and map every flop to DFFHQNx1, whose scan twin SDFHx1 is
# swapped in after the floorplan. Scan flops and clock gates come only from later steps and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3*}

# Keep every RTL register under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes [lmap folder $env(SYNTH_INCLUDES) { list -include $folder }]
read_rtl -top primdist -parameter ORQ_DEPTH=$env(ORQ_DEPTH) {*}[concat {*}$includes] {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep the instantiated clock gates, an always-enabled one too
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {![llength $gates]} {
  error "synthesis: the RTL instantiates no clock gate"
}
set_dont_touch $gates
puts "synthesis: [llength $gates] clock gates kept"

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/primdist.v
