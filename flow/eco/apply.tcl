# Gate patch on a copy of the routed base

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
puts "eco apply: [llength [$block getInsts]] instances before the patch"

source $::env(ECO_PATCH_DIR)/patch.tcl

# Write the patched netlist, since the layout stage applies the patch to its own database
puts "eco apply: [llength [$block getInsts]] instances after the patch"
write_verilog $::env(ECO_PATCH_DIR)/primdist.v
