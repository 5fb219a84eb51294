# primdist ECO on the routed base

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/eco_procs.tcl
set_thread_count $threads

set base_dir $::env(PNR_DIR)
set out_dir $::env(ECO_PNR_DIR)
set report_dir $::env(ECO_REPORTS)
file mkdir $out_dir $report_dir

# ECO settings
# Fill is searched in bins of bin um, at most room_max um from a target.
set eco(bin) 2.0
set eco(room_max) 16.0
set eco(room_factor) 3.0
set eco(setup_margin) 5
set eco(hold_margin) 5

set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  stage_log [format "step %s took %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  lappend ::step_times [list $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Read the signed-off layout at both corners
read_timing_corners $timing_corners
read_db [require_file $base_dir/6_final.odb "routed base"]
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc [require_file $::env(PNR_FUNC_SDC) "functional constraints"]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $layers(signal_min)-$layers(signal_max) -clock $layers(clock_min)-$layers(signal_max)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
step_done read

# Note the base cells and their connections
proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

set base [dict create]
foreach inst [[block] getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [pin_nets $inst]]
}
stage_log "base: [dict size $base] cells besides fill"

# Apply the gate-level patch
global_route -start_incremental
source [require_file $::env(ECO_PATCH) "ECO patch"]
set new_cells {}
foreach inst [[block] getInsts] {
  if {![dict exists $base [$inst getName]] && ![is_fill $inst]} {
    lappend new_cells $inst
  }
}
if {![llength $new_cells]} {
  error "the patch added no cell"
}
stage_log "patch: [llength $new_cells] new cells"
step_done patch

# Find each new cell's anchor
# The patch names the base instance that each new cell belongs beside in
# the dict eco_patch::beside. A cell without one goes beside the placed
# cells that share its nets.
proc anchor_of {inst} {
  set name [plain_name [$inst getName]]
  if {![info exists ::eco_patch::beside] || ![dict exists $::eco_patch::beside $name]} {
    return ""
  }
  set anchor_name [dict get $::eco_patch::beside $name]
  set anchor [[block] findInst $anchor_name]
  if {$anchor eq "NULL"} {
    error "anchor $anchor_name of $name is not in the layout"
  }
  return $anchor
}

proc neighbour_point {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [eco::centre $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "no tag and no placed neighbour for [$inst getName]"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set middle [expr {[llength $xs] / 2}]
  list [lindex $xs $middle] [lindex $ys $middle]
}

set targets [dict create]
set untagged 0
foreach inst $new_cells {
  set anchor [anchor_of $inst]
  if {$anchor ne ""} {
    set point [eco::centre $anchor]
  } else {
    set point [neighbour_point $inst]
    incr untagged
  }
  dict set targets $inst $point
}
stage_log "anchors: [expr {[llength $new_cells] - $untagged}] tagged cells, $untagged placed by their nets"

# Make room and legalize
# The fill cells nearest each target are taken out until they free
# room_factor times the area of the cells placed there, the new cells
# start at their targets, and every other cell is locked while the
# legalizer runs, so that only the new cells move.
set fill_bins [dict create]
foreach inst [[block] getInsts] {
  if {[is_fill $inst]} {
    lassign [eco::centre $inst] x y
    dict lappend fill_bins [expr {int($x / $eco(bin))}],[expr {int($y / $eco(bin))}] [list $inst $x $y]
  }
}

proc clear_fill {x y need} {
  set reach [expr {int(ceil($::eco(room_max) / $::eco(bin)))}]
  set bin_x [expr {int($x / $::eco(bin))}]
  set bin_y [expr {int($y / $::eco(bin))}]
  set candidates {}
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set key [expr {$bin_x + $i}],[expr {$bin_y + $j}]
      if {![dict exists $::fill_bins $key]} {
        continue
      }
      foreach entry [dict get $::fill_bins $key] {
        lassign $entry inst fill_x fill_y
        if {![dict exists $::cleared $inst]} {
          lappend candidates [list [expr {abs($fill_x - $x) + abs($fill_y - $y)}] $inst]
        }
      }
    }
  }
  set area 0.0
  set count 0
  foreach candidate [lsort -real -index 0 $candidates] {
    if {$area >= $::eco(room_factor) * $need} {
      break
    }
    set inst [lindex $candidate 1]
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set ::cleared $inst 1
    odb::dbInst_destroy $inst
    incr count
  }
  return [list $count $area]
}
set cleared [dict create]

proc place_in_room {cells targets} {
  # Gather the cells by target and clear fill around each target
  set needs [dict create]
  foreach inst $cells {
    set master [$inst getMaster]
    set key [dict get $targets $inst]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set needs $key [expr {([dict exists $needs $key] ? [dict get $needs $key] : 0.0) + $area}]
  }
  set removed 0
  set freed 0.0
  dict for {point need} $needs {
    lassign [clear_fill {*}$point $need] count area
    incr removed $count
    set freed [expr {$freed + $area}]
  }

  # Start each cell at its target
  foreach inst $cells {
    lassign [dict get $targets $inst] x y
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu [expr {$y - $::row_height / 2}]]
    $inst setPlacementStatus PLACED
  }

  # Lock the rest around the legalizer
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst 1
  }
  # Clock and repair buffers can stand FIRM, which the legalizer moves too
  set locked {}
  foreach inst [[block] getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $movable $inst] && $status in {PLACED FIRM SUGGESTED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  stage_log [format "placed %d cells in room cleared of %d fill cells (%.1f um2)" [llength $cells] $removed $freed]
}

place_in_room $new_cells $targets
step_done place

# Put each new flop on a leaf of the base's clock tree
# A flop that the patch put on a base leaf keeps it. Any other takes the
# leaf of its anchor, or of the nearest base flop on an ungated leaf, and
# its scan enable from that flop too.
proc base_leaf {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [eco::driver $net]
  if {$driver eq "NULL" || ![dict exists $::base [[$driver getInst] getName]]} {
    return 0
  }
  lassign [eco::clock_loads $net] flops
  expr {$flops > 0 && [regexp {^(BUF|CKINV|INV|ICG)} [[[$driver getInst] getMaster] getName]]}
}

proc reference_flop {inst targets} {
  set anchor [anchor_of $inst]
  if {$anchor ne "" && [eco::is_scan_flop $anchor]} {
    return $anchor
  }
  lassign [dict get $targets $inst] x y
  set best ""
  set best_distance 1e9
  foreach other [[block] getInsts] {
    if {![eco::is_scan_flop $other] || ![dict exists $::base [$other getName]]} {
      continue
    }
    set driver [eco::driver [[$other findITerm CLK] getNet]]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [eco::centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no base flop near [$inst getName]"
  }
  return $best
}

set new_flops [lmap inst $new_cells {expr {[eco::is_flop $inst] ? $inst : [continue]}}]
set references [dict create]
foreach flop $new_flops {
  set reference [reference_flop $flop $targets]
  dict set references $flop $reference
  set clock [$flop findITerm CLK]
  if {![base_leaf [$clock getNet]]} {
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect [[$reference findITerm CLK] getNet]
  }
  set enable [$flop findITerm SE]
  if {$enable ne "NULL"} {
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect [[$reference findITerm SE] getNet]
  }
  stage_log "clock: [plain_name [$flop getName]] on [[$clock getNet] getName] beside [plain_name [$reference getName]]"
}

# Stitch each new scan flop into a chain beside it
# A new flop follows its anchor, or else
# the nearest base flop of its clock whose chain is still among the
# shortest of that clock, so that the chains stay within the base's spread.
# The new flop takes the link's end: it reads the net that reached the next
# flop's scan input (or the scan_out driver), and that pin moves to the new
# flop's output. Moving the link's start instead would also move a repeater
# that the base shares between the scan link and functional loads.
proc link_pin {from_net to_iterm} {
  set iterm $to_iterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq $from_net} {
      return $iterm
    }
    set driver [eco::driver $net]
    if {$driver eq "NULL" || ![eco::is_repeater [$driver getInst]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  error "no chain link from [$from_net getName]"
}

proc chain_end_pin {chain} {
  set net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver [eco::driver $net]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  [$driver getInst] findITerm A
}

# Take out of the chains any new flop that the patch stitched by name
proc unstitch {flop} {
  set chains [eco::scan_chains]
  set positions [eco::chain_positions $chains]
  if {![dict exists $positions $flop]} {
    return 0
  }
  lassign [dict get $positions $flop] chain position
  set members [dict get $chains $chain]
  set flop_out [[$flop findITerm QN] getNet]
  if {$position + 1 < [llength $members]} {
    set pin [link_pin $flop_out [[lindex $members [expr {$position + 1}]] findITerm SI]]
  } else {
    set pin [link_pin $flop_out [chain_end_pin $chain]]
  }
  set si [$flop findITerm SI]
  $pin disconnect
  $pin connect [$si getNet]
  $si disconnect
  return 1
}

set unstitched 0
foreach flop $new_flops {
  if {[eco::is_scan_flop $flop]} {
    incr unstitched [unstitch $flop]
  }
}
stage_log "scan: $unstitched new flops taken out of the chains that the patch gave them"

set chains [eco::scan_chains]
set loose [lmap inst [dict get $chains loose] {expr {[dict exists $base [$inst getName]] ? $inst : [continue]}}]
if {[llength $loose]} {
  error "[llength $loose] base scan flops are in no chain"
}
dict unset chains loose
set chain_clock [dict create]
dict for {chain members} $chains {
  dict set chain_clock $chain [eco::clock_port [[[lindex $members 0] findITerm CLK] getNet]]
}

proc shortest_chain {clock} {
  set shortest 1e9
  dict for {chain members} $::chains {
    if {[dict get $::chain_clock $chain] eq $clock} {
      set shortest [expr {min($shortest, [llength $members])}]
    }
  }
  return $shortest
}

proc scan_neighbour {flop clock} {
  set positions [eco::chain_positions $::chains]
  set shortest [shortest_chain $clock]
  set anchor [anchor_of $flop]
  if {$anchor ne "" && [dict exists $positions $anchor]} {
    lassign [dict get $positions $anchor] chain position
    if {[dict get $::chain_clock $chain] eq $clock && \
        [llength [dict get $::chains $chain]] + 1 - $shortest <= $::scan(length_spread)} {
      return [list $anchor $chain $position]
    }
  }
  lassign [eco::centre $flop] x y
  set best ""
  set best_distance 1e9
  dict for {inst place} $positions {
    lassign $place chain position
    if {[dict get $::chain_clock $chain] ne $clock || \
        [llength [dict get $::chains $chain]] + 1 - $shortest > $::scan(length_spread)} {
      continue
    }
    lassign [eco::centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $inst $chain $position]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain on $clock for [plain_name [$flop getName]]"
  }
  return $best
}

foreach flop $new_flops {
  if {![eco::is_scan_flop $flop]} {
    continue
  }
  set clock [eco::clock_port [[$flop findITerm CLK] getNet]]
  lassign [scan_neighbour $flop $clock] neighbour chain position
  set members [dict get $chains $chain]
  if {$position + 1 < [llength $members]} {
    set pin [[lindex $members [expr {$position + 1}]] findITerm SI]
  } else {
    set pin [chain_end_pin $chain]
  }
  set link_end [$pin getNet]
  set flop_out [[$flop findITerm QN] getNet]
  if {$flop_out eq "NULL"} {
    set flop_out [odb::dbNet_create [block] "[plain_name [$flop getName]]_scan"]
    [$flop findITerm QN] connect $flop_out
  }
  $pin disconnect
  $pin connect $flop_out
  set si [$flop findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $link_end
  dict set chains $chain [linsert $members [expr {$position + 1}] $flop]
  stage_log "scan: [plain_name [$flop getName]] in chain $chain at [expr {$position + 1}],\
    behind [plain_name [$neighbour getName]]"
}
step_done clock_scan

# Find the touched nets
# A net is touched when one of its pins changed, or a cell on it moved.
proc touched_nets {} {
  set nets [dict create]
  foreach inst [[block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    set now [pin_nets $inst]
    if {[dict exists $::base $name]} {
      lassign [dict get $::base $name] master location orient before
      if {$now eq $before && [$inst getLocation] eq $location && [$inst getOrient] eq $orient \
          && [[$inst getMaster] getName] eq $master} {
        continue
      }
      foreach {pin net} $before {
        if {$net ne ""} {
          dict set nets $net 1
        }
      }
    }
    foreach {pin net} $now {
      if {$net ne ""} {
        dict set nets $net 1
      }
    }
  }
  set found {}
  foreach name [dict keys $nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend found $net
    }
  }
  return $found
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set touched [touched_nets]
stage_log "touched: [llength $touched] nets, [destroy_wires $touched] wires taken out"
global_route -end_incremental
step_done global_route

# Report timing on the global routes
proc timing_line {label} {
  set line [format "%s: setup WNS %.1f ps at %s" $label [worst_slack -max -scene $::place(setup_corner)] \
    $::place(setup_corner)]
  foreach corner $::timing_corners {
    append line [format ", hold WNS %.1f ps at %s" [worst_slack -min -scene $corner] $corner]
  }
  stage_log $line
}
estimate_parasitics -global_routing
timing_line "after the patch"

# Repair on the touched nets only
# Every other net and every cell that drives none of the touched nets is
# held, so that repair can only size and buffer where the patch changed
# the netlist.
set free [dict create]
foreach net $touched {
  dict set free net,[$net getName] 1
  set driver [eco::driver $net]
  if {$driver ne "NULL"} {
    dict set free inst,[[$driver getInst] getName] 1
  }
}
foreach inst $new_cells {
  dict set free inst,[$inst getName] 1
}
set held_cells {}
foreach inst [[block] getInsts] {
  if {![is_fill $inst] && ![[$inst getMaster] isBlock] && ![dict exists $free inst,[$inst getName]]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && ![dict exists $free net,[$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
stage_log "repair: [llength $held_cells] cells and [llength $held_nets] nets held"

set before_repair [dict create]
foreach inst [[block] getInsts] {
  if {![is_fill $inst]} {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
  }
}
# Lock the placed cells through repair too, which else shifts neighbours
# aside for its buffers
set repair_locked {}
foreach inst [[block] getInsts] {
  set status [$inst getPlacementStatus]
  if {![is_fill $inst] && [lsearch -exact $new_cells $inst] < 0 && $status in {PLACED FIRM SUGGESTED}} {
    $inst setPlacementStatus LOCKED
    lappend repair_locked $inst $status
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco(setup_margin) -sequence {size buffer} -skip_pin_swap -skip_gate_cloning \
  -skip_cell_moves -skip_placing_again
unset_dont_use $repair(hold_cells)
repair_timing -hold -hold_margin $eco(hold_margin) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
  -skip_placing_again
set_dont_use $repair(hold_cells)
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# Legalize what repair added or resized
set changed {}
foreach inst [[block] getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
stage_log "repair: [llength $changed] cells added or resized"
if {[llength $changed]} {
  set repair_targets [dict create]
  foreach inst $changed {
    dict set repair_targets $inst [eco::centre $inst]
  }
  place_in_room $changed $repair_targets
}
foreach {inst status} $repair_locked {
  $inst setPlacementStatus $status
}
set repaired [touched_nets]
set rewired [lmap net $repaired {expr {[lsearch -exact $touched $net] < 0 ? $net : [continue]}}]
stage_log "repair: [llength $rewired] more nets touched, [destroy_wires $rewired] wires taken out"
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
timing_line "after repair"
step_done repair

# Route the touched nets in detail
detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter $route(end_iteration) \
  -droute_time_limit $route(time_limit) -bottom_routing_layer $layers(signal_min) \
  -top_routing_layer $layers(signal_max) -verbose 1
set check_file $report_dir/7_eco_drc_check.rpt
detailed_route -check_only -output_drc $check_file
set violations [regexp -all -line {^violation type:} [read_text $check_file]]
stage_log "router violations: $violations"
set antennas [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
stage_log "antenna violations: $antennas"
step_done detailed_route

# Fill the holes and join the supplies
filler_placement $route(fillers)
global_connect
check_placement -verbose
step_done fill

report_utilization $report_dir/7_eco_utilization.txt eco

# Count the new cells by kind and by change
# A patch cell carries its change from the patch. A repair cell takes the
# change of the patch cell that drives its net, through other repair cells,
# or, behind a base driver, of the patch cells that it feeds ("shared" when
# they belong to more than one change, "base nets" when it feeds none).
set change_of [dict create]
set stream [open [require_file [file dirname $::env(ECO_PATCH)]/changes.tsv "patch change list"]]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell change
  dict set change_of $name $change
}
close $stream
set repair_cells {}
foreach inst [[block] getInsts] {
  if {![is_fill $inst] && ![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
  }
}
set repair_names [dict create]
foreach inst $repair_cells {
  dict set repair_names [$inst getName] 1
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc repair_change {inst change_of repair_names} {
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [input_net $current]
    if {$net eq "NULL"} {
      break
    }
    set driver [eco::driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {[dict exists $change_of $name]} {
      return [dict get $change_of $name]
    }
    if {![dict exists $repair_names $name]} {
      break
    }
    set current [$driver getInst]
  }
  set found [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {![$load isInputSignal]} {
        continue
      }
      if {[dict exists $change_of $name]} {
        dict set found [dict get $change_of $name] 1
      } elseif {[dict exists $repair_names $name]} {
        lappend queue [$load getInst]
      }
    }
  }
  set changes [dict keys $found]
  if {![llength $changes]} {
    return "base nets"
  }
  return [expr {[llength $changes] == 1 ? [lindex $changes 0] : "shared"}]
}
set counts [dict create]
set totals [dict create]
foreach name [dict keys $change_of] {
  set inst [[block] findInst $name]
  set key [list [[$inst getMaster] getName] [dict get $change_of $name] patch]
  dict incr counts $key
  dict incr totals [list [dict get $change_of $name] patch]
}
foreach inst $repair_cells {
  set change [repair_change $inst $change_of $repair_names]
  dict incr counts [list [[$inst getMaster] getName] $change repair]
  dict incr totals [list $change repair]
}
set stream [open $report_dir/7_eco_cells.txt w]
puts $stream [format "%-24s %-16s %-8s %s" kind change source count]
foreach key [lsort [dict keys $counts]] {
  puts $stream [format "%-24s %-16s %-8s %d" {*}$key [dict get $counts $key]]
}
puts $stream ""
puts $stream [format "%-16s %6s %6s %6s %6s" change gates flops repair total]
foreach change [lsort -unique [lmap key [dict keys $totals] {lindex $key 0}]] {
  set patch_cells [expr {[dict exists $totals [list $change patch]] ? [dict get $totals [list $change patch]] : 0}]
  set repair_count [expr {[dict exists $totals [list $change repair]] ? [dict get $totals [list $change repair]] : 0}]
  set flops 0
  dict for {name cell_change} $change_of {
    if {$cell_change eq $change && [eco::is_flop [[block] findInst $name]]} {
      incr flops
    }
  }
  puts $stream [format "%-16s %6d %6d %6d %6d" $change [expr {$patch_cells - $flops}] $flops $repair_count \
    [expr {$patch_cells + $repair_count}]]
}
set id_cells [expr {[dict exists $totals {ID patch}] ? [dict get $totals {ID patch}] : 0}]
puts $stream ""
puts $stream "ID change: $id_cells new gates ahead of read data bits 8 and 9, since the base folds the ID into its read multiplexer"
close $stream
stage_log "new cells by change:\n[read_text $report_dir/7_eco_cells.txt]"
set stream [open $report_dir/7_eco_violations.txt w]
puts $stream "router_violations $violations antenna_violations $antennas"
close $stream
write_stage $out_dir 7_eco
step_done write

set stream [open $report_dir/7_eco_steps.txt w]
foreach entry $step_times {
  puts $stream [format "step %s seconds %.1f" {*}$entry]
}
close $stream
