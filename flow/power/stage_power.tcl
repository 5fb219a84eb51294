# Stage power at the workload

set script_dir [file dirname [file normalize [info script]]]
source $::env(PNR_SETUP)
source $script_dir/../lib/layout.tcl
set_thread_count $threads

set stage $::env(PNR_STAGE)
set activity_file $::env(POWER_ACTIVITY)
set summary_file $::env(POWER_SUMMARY)

# Read the stage at the typical corner
# Typical is the corner that sign-off reads power at.
read_timing_corners TT
read_db [require_file $::env(PNR_DIR)/$stage.odb "$stage database"]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
source $platform/setRC.tcl
if {$stage in {3_place 4_cts}} {
  set_wire_rc -clock -layer $cts(wire_layer)
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Annotate the workload's activity
# The activity comes from sign-off's run of the workload on an earlier
# netlist of the level. Pins are matched by name, so registers, clock gates
# and the synthesized gates carry theirs, and the timer propagates the rest.
# Only the file's own table is read, since its last lines apply it with
# commands of another timer.
namespace eval ::so {}
foreach line [split [read_text [require_file $activity_file "workload activity"]] "\n"] {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
set period [expr {1e-9 * $::env(POWER_PERIOD_NS)}]
set annotated 0
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr pin_count
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty -clock core_clk
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -activity [expr {$density * $period}] -duty $duty -clock core_clk
  }
}
stage_log [format "power: %d of %d pins annotated (%.1f%%)" $annotated $pin_count [expr {100.0 * $annotated / $pin_count}]]

# Report the power by group
# Each macro counts at the specified power, in place of its view's
# clock-pin energy, as at sign-off.
with_output_to_variable text {report_power -corner TT -digits 5}
puts $text
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "no $group row in the power report"
  }
  dict set groups $group [expr {1000.0 * $total}]
}
set macro_count [llength [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set added [expr {1000.0 * $macro_count * $final(macro_power)}]
set line [format "stage %s power_mw %.3f cells_mw %.3f clock_mw %.3f sequential_mw %.3f combinational_mw %.3f macro_mw %.3f" \
  $stage [expr {[dict get $groups Total] + $added}] \
  [expr {[dict get $groups Total] - [dict get $groups Macro]}] [dict get $groups Clock] \
  [dict get $groups Sequential] [dict get $groups Combinational] [expr {[dict get $groups Macro] + $added}]]
set stream [open $summary_file w]
puts $stream $line
close $stream
stage_log $line
