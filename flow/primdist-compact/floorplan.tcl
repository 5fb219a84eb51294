# primdist-compact floorplan

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/setup.tcl
source $script_dir/../lib/layout.tcl
source $script_dir/../lib/pins.tcl
source $script_dir/outline.tcl
set_thread_count $threads

set out_dir $::env(PNR_DIR)
set report_dir $::env(PNR_REPORTS)
file mkdir $out_dir $report_dir

# Read the netlist
read_views $place(setup_corner)
read_verilog [require_file $::env(PNR_NETLIST) "netlist"]
link_design $design
set macro_insts [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
stage_log "netlist: [llength [[block] getInsts]] instances, [llength $macro_insts] macros"

# Estimate the taps of a rectangle
# Each row has an end cap at both ends and a tap every two tap distances,
# and each macro cuts the rows beside it.
proc tap_estimate {width height} {
  set tap [[[ord::get_db] findMaster $::tap_master] getWidth]
  set tap_area [expr {[microns $tap] * $::row_height}]
  set rows [expr {($height - 2 * $::floorplan(core_margin)) / $::row_height}]
  set per_row [expr {2 + $width / (2 * $::floorplan(tap_distance))}]
  set macro_height [microns [[[ord::get_db] findMaster $::macro_master] getHeight]]
  set macro_ends [expr {2 * [llength $::macro_insts] * $macro_height / $::row_height}]
  return [expr {($rows * $per_row + $macro_ends) * $tap_area}]
}

proc outline_fill {width height area} {
  set core [polygon_area [dict get [outline_polygons $width $height] core]]
  return [expr {($area + [tap_estimate $width $height]) / $core}]
}

# Size the rectangle
# Every height on the rail-pair grid is tried with the narrowest width on
# the site grid that keeps the fill at most the target, with the aspect
# from aspect_min to aspect_sizing. The smallest die wins.
proc size_outline {} {
  set target [expr {$::floorplan(utilization) / 100.0}]
  set area [instance_area]
  set grid_x $::floorplan(grid_x)
  set grid_y $::floorplan(grid_y)
  set widest $::floorplan(aspect_sizing)
  set low [snap_down [expr {sqrt($area / $target / $widest)}] $grid_y]
  set high [snap_up [expr {1.1 * sqrt($area / $target / $::floorplan(aspect_min))}] $grid_y]
  set best {}
  for {set height $low} {$height <= $high + 1e-6} {set height [expr {$height + $grid_y}]} {
    set width [snap_up [expr {$::floorplan(aspect_min) * $height}] $grid_x]
    while {$width <= $widest * $height + 1e-6 && [outline_fill $width $height $area] > $target} {
      set width [expr {$width + $grid_x}]
    }
    if {$width > $widest * $height + 1e-6} {
      continue
    }
    set die [expr {$width * $height}]
    if {![llength $best] || $die < [lindex $best 0] - 1e-6} {
      set best [list $die $width $height]
    }
  }
  if {![llength $best]} {
    error "no rectangle within the aspect range reaches $::floorplan(utilization)%"
  }
  lassign $best die width height
  set fill [expr {100.0 * [outline_fill $width $height $area]}]
  stage_log [format "outline %.3f x %.3f um, die %.1f um2, aspect %.3f, cells and macros %.1f um2, %.2f%% with taps" \
    $width $height $die [expr {$width / $height}] $area $fill]
  if {$fill < $::floorplan(utilization) - $::floorplan(utilization_tolerance)} {
    error [format "the smallest rectangle gives %.2f%%, below the target by more than %.1f points" \
      $fill $::floorplan(utilization_tolerance)]
  }
  if {$die > $::floorplan(die_max)} {
    error [format "the die of %.1f um2 exceeds %.1f um2" $die $::floorplan(die_max)]
  }
  return [list $width $height]
}

# Take the fixed rectangle when the settings give one, else size it
# A fixed rectangle must still give the utilization within its tolerance
# once the scan flops and spares are in (final 1).
proc outline_size {final} {
  if {![info exists ::floorplan(width)]} {
    return [size_outline]
  }
  set width $::floorplan(width)
  set height $::floorplan(height)
  set area [instance_area]
  set fill [expr {100.0 * [outline_fill $width $height $area]}]
  stage_log [format "outline %.3f x %.3f um (fixed), die %.1f um2, aspect %.3f, cells and macros %.1f um2, %.2f%% with taps" \
    $width $height [expr {$width * $height}] [expr {$width / $height}] $area $fill]
  if {$final && ($fill < $::floorplan(utilization) - $::floorplan(utilization_tolerance)
                 || $fill > $::floorplan(utilization))} {
    error [format "the fixed rectangle gives %.2f%%, outside %.1f%% to %.1f%%" $fill \
      [expr {$::floorplan(utilization) - $::floorplan(utilization_tolerance)}] $::floorplan(utilization)]
  }
  return [list $width $height]
}

proc make_floorplan {width height} {
  set shapes [outline_polygons $width $height]
  initialize_floorplan -die_area [dict get $shapes die] -core_area [dict get $shapes core] -site $::site
}

# Size the die with the scan flops and the spares in
# The first floorplan only carries the swap and the spares, whose areas the
# sizing needs.
lassign [outline_size 0] width height
make_floorplan $width $height
source [require_file $::env(PNR_SCAN_DIR)/swap.tcl "scan swap script"]
source $script_dir/../primdist-fast/spares.tcl
spare_cells::create
lassign [outline_size 1] scan_width scan_height
if {$scan_width != $width || $scan_height != $height} {
  set width $scan_width
  set height $scan_height
  make_floorplan $width $height
}

source $platform/openRoad/make_tracks.tcl

# Place macros
set W $width
set H $height
set left $floorplan(core_margin)
set bottom $floorplan(core_margin)
set right [expr {$W - $left}]
set top [expr {$H - $bottom}]
set macro [[ord::get_db] findMaster $macro_master]
set mw [microns [$macro getWidth]]
set mh [microns [$macro getHeight]]
set pitch $grid(m9_pitch)
set halo_x [expr {$macros(halo_sites) * $site_width}]
set halo_y [expr {$macros(halo_rows) * $row_height}]
set gap [expr {2 * $halo_y}]
# A macro starts 12 sites (MY) or 13 sites (R0) left of a VDD strap, which
# centres that strap and the VSS strap 5.4 um to its right over the macro's
# 8.36 um.
set strap_origin [expr {$left + $grid(m9_offset)}]

set placed {}
set index 0
foreach entry $macros(places) {
  lassign $entry pattern orient x_expr y_expr
  set found [lmap inst $macro_insts {expr {[regexp -- $pattern [plain_name [$inst getName]]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  set x [expr $x_expr]
  set y [expr $y_expr]

  # Move the macro onto the strap pitch
  set strap_inset [expr {[dict get $macros(strap_inset_sites) $orient] * $site_width}]
  set steps [expr {round(($x + $strap_inset - $strap_origin) / $grid(m9_pitch))}]
  set x [expr {$strap_origin + $steps * $grid(m9_pitch) - $strap_inset}]
  # Step inward where the pitch moved it past a core edge
  if {$x < $left - 1e-6} {
    set x [expr {$x + $grid(m9_pitch)}]
  } elseif {$x + $mw > $right + 1e-6} {
    set x [expr {$x - $grid(m9_pitch)}]
  }

  # Move it to the nearest free place on the macro grid
  # A place must lie in the core and keep the gap to each macro placed
  # before it in the same columns.
  set below [snap_down $y $macros(y_grid)]
  set candidates {}
  for {set step 0} {$step < 20} {incr step} {
    foreach candidate [list [expr {$below - $step * $macros(y_grid)}] [expr {$below + ($step + 1) * $macros(y_grid)}]] {
      lappend candidates [list [expr {abs($candidate - $y)}] $candidate]
    }
  }
  set free ""
  foreach entry [lsort -real -index 0 $candidates] {
    set candidate [lindex $entry 1]
    if {$candidate < $bottom - 1e-6 || $candidate + $mh > $top + 1e-6} {
      continue
    }
    set clear 1
    foreach other $placed {
      set box [$other getBBox]
      if {$x < [microns [$box xMax]] && $x + $mw > [microns [$box xMin]] &&
          $candidate < [microns [$box yMax]] + $gap - 1e-6 && $candidate + $mh > [microns [$box yMin]] - $gap + 1e-6} {
        set clear 0
      }
    }
    if {$clear} {
      set free $candidate
      break
    }
  }
  if {$free eq ""} {
    error "no free place on the macro grid for $pattern near y $y"
  }
  set y $free
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  set mx($index) $x
  set my($index) $y
  incr index
  stage_log [format "macro %s %s at %.3f %.3f" [plain_name [$inst getName]] $orient $x $y]
}
foreach inst $macro_insts {
  if {[lsearch -exact $placed $inst] < 0} {
    error "macro [plain_name [$inst getName]] has no place in the floorplan settings"
  }
}

# Add macro halos on the site and row grid
set halo_top [expr {[snap_up [expr {$mh + $halo_y}] $row_height] - $mh}]
set halo_right [expr {[snap_up [expr {$mw + $halo_x}] $site_width] - $mw}]
foreach inst $placed {
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_right] [dbu $halo_top]
}

# Place taps and cut rows at the halos
tapcell -distance $floorplan(tap_distance) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_right -halo_width_y $halo_top

# Make the region guides
# The placer keeps a region's rows to its own members, so each box leaves
# room outside for logic shared between units and for later buffers.
set groups {}
foreach entry $regions {
  lassign $entry name pattern box
  lassign $box fx0 fy0 fx1 fy1
  set x0 [expr {max($left, $left + [snap_near [expr {$fx0 * $W - $left}] $site_width])}]
  set x1 [expr {min($right, $left + [snap_near [expr {$fx1 * $W - $left}] $site_width])}]
  set y0 [expr {max($bottom, $bottom + [snap_near [expr {$fy0 * $H - $bottom}] $row_height])}]
  set y1 [expr {min($top, $bottom + [snap_near [expr {$fy1 * $H - $bottom}] $row_height])}]
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType $region_type
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [insts_matching $pattern] {
    if {[[$inst getMaster] isBlock] || [regexp -- $region_free [plain_name [$inst getName]]]} {
      continue
    }
    $group addInst $inst
    incr members
  }
  if {$members == 0} {
    error "region $name has no members ($pattern)"
  }
  lappend groups $group
  dict set region_boxes $name [list $x0 $y0 $x1 $y1]
}

# Add the unnamed logic of each unit to its region
set joined [assign_followers $groups $region_passes $region_max_fanout]
stage_log "regions: $joined unnamed cells joined a region"

# Report the fill of each region
set fill_report [open $report_dir/2_floorplan_regions.txt w]
foreach group $groups {
  set name [$group getName]
  lassign [dict get $region_boxes $name] x0 y0 x1 y1
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set rows 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min([microns [$box xMax]], $x1) - max([microns [$box xMin]], $x0)}]
    set overlap_y [expr {min([microns [$box yMax]], $y1) - max([microns [$box yMin]], $y0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set rows [expr {$rows + $overlap_x * $overlap_y}]
    }
  }
  set fill [expr {100.0 * $area / max($rows, 1e-6)}]
  set line [format "region %-7s box %7.2f %7.2f %7.2f %7.2f  cells %6d  area %7.1f um2  rows %7.1f um2  fill %5.1f%%" \
    $name $x0 $y0 $x1 $y1 [llength [$group getInsts]] $area $rows $fill]
  puts $fill_report $line
  stage_log $line
  if {$fill > $region_max_fill} {
    error "region $name is $fill% full, over $region_max_fill%"
  }
}
close $fill_report

# Place pins from the pin table
# Every pin is moved onto a track, and the tool says so for each one.
suppress_message PPL 70
place_pin_table $pins(table) $W $H $W $H

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails, the M9 straps and the via stacks
# The rails reach the M9 straps through via stacks where the straps cross
# them, and the macros' M4 pins likewise. The M9 offset counts from the
# core's lower-left corner.
set m9_spacing [expr {$grid(m9_pitch) / 2 - $grid(m9_width)}]
define_pdn_grid -name core -voltage_domains CORE -pins $bumps(layer)
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -spacing $m9_spacing \
  -pitch $grid(m9_pitch) -offset $grid(m9_offset) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $grid(stack_cuts) -max_rows 1 \
  -cut_pitch $grid(stack_cut_pitch)
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_right $halo_top]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $grid(stack_cuts) -max_rows 1 \
  -cut_pitch $grid(stack_cut_pitch)
pdngen

# Draw the M8 straps over rails of their own net
# pdngen takes a horizontal strap layer above the rails for the one that
# must feed them, and fails on every row between macros (PDN-0179), so the
# straps are drawn here and only their vias are left to pdngen. Each strap
# is centred on a rail of its own net and is narrow enough to clear the
# other net's via stacks on the rails beside it. Straps stop short of the
# macros, whose M4 pin stacks pass M8 off the rail grid.
set m8 [[[ord::get_db] getTech] findLayer M8]
set half_width [expr {$grid(m8_width) / 2}]
set keep_clear 0.2
foreach net_name {VDD VSS} first $grid(m8_first_rail) {
  set net [[block] findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M2"} {
        lappend rails [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  set rails [lsort -integer -unique $rails]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  for {set i $first} {$i < [llength $rails]} {incr i $grid(m8_rail_step)} {
    set y [microns [lindex $rails $i]]
    set y0 [expr {$y - $half_width}]
    set y1 [expr {$y + $half_width}]
    set x_end $right
    set cuts {}
    foreach inst $placed {
      set box [$inst getBBox]
      if {$y1 > [microns [$box yMin]] - $keep_clear && $y0 < [microns [$box yMax]] + $keep_clear} {
        lappend cuts [list [expr {[microns [$box xMin]] - $keep_clear}] [expr {[microns [$box xMax]] + $keep_clear}]]
      }
    }
    lappend cuts [list $x_end $right]
    set x $left
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut cut_start cut_end
      if {$cut_start - $x >= $grid(m9_pitch)} {
        odb::dbSBox_create $swire $m8 [dbu $x] [dbu $y0] [dbu $cut_start] [dbu $y1] STRIPE
        incr count
      }
      set x [expr {max($x, $cut_end)}]
    }
  }
  stage_log "grid: $count M8 straps on $net_name"
}

# Join the M8 straps to the M9 straps
pdngen -reset
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $grid(cut_pitch_m8_m9)
pdngen

# Report utilization and the grid
report_utilization $report_dir/2_floorplan_utilization.txt floorplan
check_power_grid -net VDD
check_power_grid -net VSS

# Write the supply bump map
source $script_dir/bumps.tcl

write_stage $out_dir 2_floorplan
