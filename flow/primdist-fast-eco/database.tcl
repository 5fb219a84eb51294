# primdist-fast-eco database and netlist

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist-fast/setup.tcl
source $script_dir/../lib/layout.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)

# Read the patched layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [require_file $out_dir/8_metal.def "patched layout"]

# Write the database and the netlist of revision 3
write_db $out_dir/8_metal.odb
write_verilog $out_dir/8_metal.v
stage_log "revision 3: [llength [[block] getInsts]] instances, [llength [[block] getNets]] nets"
