# Room for the ECO beside the hop registers

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/eco_procs.tcl
set_thread_count $threads

set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

read_db [require_file $::env(PNR_DIR)/6_final.odb "routed base"]

# Register groups and what each must take
# A station gets a few gates and the ring's new bit; the master gets the
# reload mux, the sole-owner compare and two flops, in a wider window.
set groups {}
for {set i 0} {$i < 8} {incr i} {
  lappend groups [list station$i "^g_slice\\\[$i\\\]\\.u_slice\\.u_station\\.token_out_(valid|tag|mask)" \
    "^g_slice\\\[$i\\\]\\.u_slice\\.u_station\\.token_out_valid" 10.0 15 1]
}
lappend groups [list master {^u_master\.(token_out_|window_|busy)} {^u_master\.token_out_valid} 20.0 80 2]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AO22x1_ASAP7_75t_R]
set flop_width [microns [$flop_master getWidth]]
set cell_area [expr {[microns [$gate_master getWidth]] * $row_height}]
set flop_area [expr {$flop_width * $row_height}]

# Collect the members and anchors
set members [dict create]
set anchors [dict create]
foreach inst [[block] getInsts] {
  set name [plain_name [$inst getName]]
  foreach group $groups {
    lassign $group label pattern anchor_pattern
    if {[regexp -- $pattern $name] && [eco::is_flop $inst]} {
      dict lappend members $label $inst
      if {[regexp -- $anchor_pattern $name]} {
        dict set anchors $label $inst
      }
    }
  }
}

# Windows centred on each anchor
set windows [dict create]
foreach group $groups {
  lassign $group label pattern anchor_pattern size
  if {![dict exists $anchors $label]} {
    error "no anchor register for $label"
  }
  lassign [eco::centre [dict get $anchors $label]] x y
  set half [expr {$size / 2}]
  dict set windows $label [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

# Sum what lies in each window, and the free runs of fill in each row
proc add_area {var key area} {
  upvar $var totals
  set sum [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
  dict set totals $key [expr {$sum + $area}]
}

set totals [dict create]
set runs [dict create]
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set master [$inst getMaster]
  set type [$master getType]
  dict for {label window} $windows {
    lassign $window wx0 wy0 wx1 wy1
    set dx [expr {min($x1, $wx1) - max($x0, $wx0)}]
    set dy [expr {min($y1, $wy1) - max($y0, $wy0)}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    set area [expr {$dx * $dy}]
    if {[$master isBlock]} {
      add_area totals $label,macro $area
      continue
    }
    switch $type {
      CORE_SPACER { set kind fill }
      CORE_WELLTAP { set kind tap }
      default { set kind logic }
    }
    add_area totals $label,$kind $area
    if {$kind eq "fill" && $dy >= $row_height - 1e-6} {
      dict lappend runs $label [list [format %.3f $y0] [expr {max($x0, $wx0)}] [expr {min($x1, $wx1)}]]
    }
  }
}

# Join touching fill cells into free runs
proc free_runs {pieces} {
  set lengths {}
  set rows [dict create]
  foreach piece $pieces {
    dict lappend rows [lindex $piece 0] [lrange $piece 1 2]
  }
  dict for {y spans} $rows {
    set start ""
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {$start ne "" && $x0 <= $end + 1e-6} {
        set end [expr {max($end, $x1)}]
        continue
      }
      if {$start ne ""} {
        lappend lengths [expr {$end - $start}]
      }
      set start $x0
      set end $x1
    }
    if {$start ne ""} {
      lappend lengths [expr {$end - $start}]
    }
  }
  return $lengths
}

# Trace the scan chains and the clock leaves
set positions [eco::chain_positions [eco::scan_chains]]

set summary [open $report_dir/6_final_room.txt w]
set table [open $report_dir/6_final_room_registers.tsv w]
puts $table [join {group register master x_um y_um clock_net clock_driver chain position} "\t"]
puts $summary "# Room beside the hop registers of the routed base, windows centred on token_out_valid"
puts $summary [format "# needs: %.3f um2 a flop (a free run of %.3f um), %.3f um2 a gate" \
  $flop_area $flop_width $cell_area]
set failed {}
foreach group $groups {
  lassign $group label pattern anchor_pattern size cells flops
  set registers [dict get $members $label]
  set area [expr {$size * $size}]
  foreach kind {logic fill tap macro} {
    set $kind [expr {[dict exists $totals $label,$kind] ? [dict get $totals $label,$kind] : 0.0}]
  }
  set lengths [expr {[dict exists $runs $label] ? [free_runs [dict get $runs $label]] : {}}]
  set longest [expr {[llength $lengths] ? max(0, [tcl::mathfunc::max {*}$lengths]) : 0.0}]
  set flop_runs 0
  foreach length $lengths {
    incr flop_runs [expr {int(floor(($length + 1e-6) / $flop_width))}]
  }
  set need [expr {$flops * $flop_area + $cells * $cell_area}]
  set room [expr {$fill >= $need && $flop_runs >= $flops}]
  if {!$room} {
    lappend failed $label
  }

  # Clock leaves of the group
  set leaves [dict create]
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    dict incr leaves [$net getName]
  }
  set leaf_text {}
  dict for {net_name count} $leaves {
    set net [[block] findNet $net_name]
    set driver [eco::driver $net]
    set driver_master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
    lassign [eco::clock_loads $net] net_flops net_loads
    lappend leaf_text [format "%s (%s, %d flops of %d loads, %d here)" $net_name $driver_master \
      $net_flops $net_loads $count]
  }

  # Chains of the group
  set chain_spans [dict create]
  foreach inst $registers {
    if {[dict exists $positions $inst]} {
      lassign [dict get $positions $inst] chain position
      dict lappend chain_spans $chain $position
    } else {
      dict lappend chain_spans none 0
    }
  }
  set chain_text {}
  dict for {chain list} $chain_spans {
    set list [lsort -integer $list]
    lappend chain_text [format "%s:%d-%d (%d)" $chain [lindex $list 0] [lindex $list end] [llength $list]]
  }

  lassign [dict get $windows $label] wx0 wy0 wx1 wy1
  puts $summary ""
  puts $summary [format "%s: %d registers, window %.0f x %.0f um at %.2f %.2f" $label [llength $registers] \
    $size $size [expr {($wx0 + $wx1) / 2}] [expr {($wy0 + $wy1) / 2}]]
  puts $summary [format "  logic_pct %.1f fill_um2 %.1f tap_um2 %.1f macro_um2 %.1f longest_free_um %.2f flop_places %d" \
    [expr {100 * $logic / $area}] $fill $tap $macro $longest $flop_runs]
  puts $summary [format "  needs %d gates and %d flops, %.2f um2: %s" $cells $flops $need \
    [expr {$room ? "room" : "NO ROOM"}]]
  puts $summary "  clock leaves: [join $leaf_text {; }]"
  puts $summary "  scan chain:positions: [join $chain_text {, }]"
  stage_log [format "room %s: logic %.1f%%, fill %.1f um2, %d flop places, %s" $label \
    [expr {100 * $logic / $area}] $fill $flop_runs [expr {$room ? "room" : "NO ROOM"}]]

  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    set driver [eco::driver $net]
    lassign [eco::centre $inst] x y
    lassign [expr {[dict exists $positions $inst] ? [dict get $positions $inst] : {none -}}] chain position
    puts $table [join [list $label [plain_name [$inst getName]] [[$inst getMaster] getName] \
      [format %.3f $x] [format %.3f $y] [$net getName] \
      [expr {$driver eq "NULL" ? "none" : [plain_name [[$driver getInst] getName]]}] $chain $position] "\t"]
  }
}
puts $summary ""
puts $summary [expr {[llength $failed] ? "NO ROOM at: $failed" : "room at every group"}]
close $summary
close $table
stage_log "wrote $report_dir/6_final_room.txt"
