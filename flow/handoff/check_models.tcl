# Read back the timing models of one mode at both corners

source [file join [file dirname [file normalize [info script]]] check.tcl]

set mode $::env(HANDOFF_MODE)
set slow_file [require_file $::env(HANDOFF_LIB_SS) "SS $mode model"]
set fast_file [require_file $::env(HANDOFF_LIB_FF) "FF $mode model"]
set pins_file [require_file $::env(HANDOFF_PINS) "pin order"]

# Parse each model
foreach {corner file} [list SS $slow_file FF $fast_file] {
  set messages [quiet_read [list read_liberty $file]]
  if {![regexp {\nlibrary \(([^)]+)\)} [read_text $file] -> library($corner)]} {
    set library($corner) ""
  }
  set cells [get_lib_cells -quiet $library($corner)/$design]
  check_item parse_$corner [expr {![llength $messages] && [llength $cells] == 1}] \
    "$file: [llength $cells] cell $design, [llength $messages] warnings or errors [lrange $messages 0 2]"
  set pins($corner) [lsort [lmap pin [get_lib_pins -quiet $library($corner)/$design/*] {get_name $pin}]]
}
check_item same_pins [expr {[llength $pins(SS)] && $pins(SS) eq $pins(FF) && $library(SS) ne $library(FF)}] \
  "[llength $pins(SS)] pins in $library(SS), [llength $pins(FF)] in $library(FF)"

# Name each library by its mode and corner, as the hand-off writes them
# The functional models keep the names without a mode.
set prefix [expr {$mode eq "func" ? $design : "${design}_$mode"}]
check_item library_names [expr {$library(SS) eq "${prefix}_SS" && $library(FF) eq "${prefix}_FF"}] \
  "$library(SS) at SS, $library(FF) at FF"

# Compare the pins with the ports of the layout
# The pin order lists every signal port bit by bit, and the model must give
# each its own pin group. A reader makes every bit of a bus whether or not
# the file describes it, so the groups are read from the text.
set ports {}
foreach line [split [read_text $pins_file] "\n"] {
  if {[regexp {^\w+ \d+ (\S+) \w+ [-0-9.]+ [-0-9.]+$} $line -> name]} {
    dict set ports $name 1
  }
}
set missing {}
set extra {}
foreach {corner file} [list SS $slow_file FF $fast_file] {
  set groups {}
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^\s*pin\("?([^"]+)"?\) \{$} $line -> name]} {
      dict set groups $name 1
      if {![dict exists $ports $name]} {
        lappend extra "$name at $corner"
      }
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $groups $name]} {
      lappend missing "$name at $corner"
    }
  }
}
check_item ports [expr {[dict size $ports] && ![llength $missing] && ![llength $extra]}] \
  [format "%d ports in %s, %d with no pin group %s, %d pin groups that are no port %s" [dict size $ports] \
    [file tail $pins_file] [llength $missing] [lrange $missing 0 3] [llength $extra] [lrange $extra 0 3]]

# Collect every table of every arc with its indices
# The key is pin, related pin, timing type, early or late (the groups with
# an sdf_cond hold the early times) and table name.
proc model_tables {file} {
  set templates {}
  set tables {}
  set pin ""
  set table ""
  set template ""
  foreach line [split [read_text $file] "\n"] {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\w+)\) \{$} $line -> template]} {
      dict set templates $template {variables {} index_1 {} index_2 {}}
    } elseif {[regexp {^pin\("?([^"]+)"?\) \{$} $line -> pin]} {
      set template ""
    } elseif {$line eq "timing() \{"} {
      lassign {"" "" late} related type side
    } elseif {$template ne "" && [regexp {^variable_[12] : (\w+);$} $line -> variable]} {
      dict set templates $template variables [concat [dict get $templates $template variables] $variable]
    } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^timing_type : (\w+);$} $line -> type]} {
    } elseif {[string match "sdf_cond*" $line]} {
      set side early
    } elseif {$pin ne "" && [regexp {^(\w+)\((\w+)\) \{$} $line -> table name]} {
      set indices {variables {} index_1 {} index_2 {}}
      if {[dict exists $templates $name]} {
        set indices [dict get $templates $name]
      }
      set values {}
    } elseif {[regexp {^(index_[12])\("([^"]*)"\)} $line -> axis numbers]} {
      if {$table ne ""} {
        dict set indices $axis [split $numbers ","]
      } elseif {$template ne ""} {
        dict set templates $template $axis [split $numbers ","]
      }
    } elseif {$table ne "" && [regexp {^(values\()?"([^"]*)"} $line -> head numbers]} {
      lappend values {*}[split $numbers ","]
      if {[string match "*);" $line]} {
        dict set tables [list $pin $related $type $side $table] [dict merge $indices [list values $values]]
        set table ""
      }
    }
  }
  return $tables
}

# List the table names of each arc by pin, related pin and timing type
proc model_arcs {tables} {
  set arcs {}
  dict for {key table} $tables {
    lassign $key pin related type side name
    dict lappend arcs [list $pin $related $type] $name
  }
  return $arcs
}

# Find where x falls on an axis: the lower index and the fraction to the next
proc axis_place {axis x} {
  set last [expr {[llength $axis] - 1}]
  if {$last < 1} {
    return {0 0.0}
  }
  for {set i 0} {$i < $last - 1 && $x > [lindex $axis $i+1]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis $i+1]
  return [list $i [expr {($x - $x0) / ($x1 - $x0)}]]
}

# Interpolate a table at an input slew and a load
proc table_value {table slew load} {
  set values [dict get $table values]
  set columns [llength [dict get $table index_2]]
  if {$columns == 0} {
    lassign [axis_place [dict get $table index_1] $slew] i f
    return [expr {(1 - $f) * [lindex $values $i] + $f * [lindex $values $i+1]}]
  }
  lassign [axis_place [dict get $table index_1] $slew] i fi
  lassign [axis_place [dict get $table index_2] $load] j fj
  set v00 [lindex $values [expr {$i * $columns + $j}]]
  set v01 [lindex $values [expr {$i * $columns + $j + 1}]]
  set v10 [lindex $values [expr {($i + 1) * $columns + $j}]]
  set v11 [lindex $values [expr {($i + 1) * $columns + $j + 1}]]
  return [expr {(1 - $fi) * ((1 - $fj) * $v00 + $fj * $v01) + $fi * ((1 - $fj) * $v10 + $fj * $v11)}]
}

# List the points of both axes that lie within both
proc common_points {first second} {
  if {![llength $first] || ![llength $second]} {
    return {0}
  }
  set low [tcl::mathfunc::max [lindex $first 0] [lindex $second 0]]
  set high [tcl::mathfunc::min [lindex $first end] [lindex $second end]]
  set points {}
  foreach x [lsort -real -unique [concat $first $second]] {
    if {$x >= $low && $x <= $high} {
      lappend points $x
    }
  }
  return $points
}

set slow [model_tables $slow_file]
set fast [model_tables $fast_file]

# Compare clock-to-output and setup at FF with SS
# The corners' tables have indices of their own, so clock-to-output is
# compared at every index point that both cover. A setup requirement that
# is negative at SS (a short path behind a long clock tree) may grow less
# negative at FF, so setup is compared by its largest value on the arcs
# where that is at least setup_floor ps at SS. One near zero at SS can pass
# zero at FF the same way (scan_in[11] of the compact derivative, 0.09 ps
# at SS and 1.02 ps at FF).
set setup_floor 5.0
set output_arcs 0
set output_slower {}
set setup_arcs 0
set setup_slower {}
set unmatched {}
dict for {key table} $slow {
  lassign $key pin related type side name
  if {![dict exists $fast $key]
      || [dict get $fast $key variables] ne [dict get $table variables]} {
    lappend unmatched $key
    continue
  }
  set fast_table [dict get $fast $key]
  if {$type in {rising_edge falling_edge} && $name in {cell_rise cell_fall}} {
    incr output_arcs
    foreach slew [common_points [dict get $table index_1] [dict get $fast_table index_1]] {
      foreach load [common_points [dict get $table index_2] [dict get $fast_table index_2]] {
        set ss [table_value $table $slew $load]
        set ff [table_value $fast_table $slew $load]
        if {$ff >= $ss} {
          lappend output_slower [format "%s %s %s at %s ps %s fF: FF %.1f SS %.1f" \
            $pin $side $name $slew $load $ff $ss]
          break
        }
      }
    }
  } elseif {$type in {setup_rising setup_falling} && [tcl::mathfunc::max {*}[dict get $table values]] >= $setup_floor} {
    incr setup_arcs
    set ss [tcl::mathfunc::max {*}[dict get $table values]]
    set ff [tcl::mathfunc::max {*}[dict get $fast_table values]]
    if {$ff >= $ss} {
      lappend setup_slower "$pin $name FF $ff SS $ss"
    }
  }
}
set matched [expr {[dict size $slow] && ![llength $unmatched] && [dict size $slow] == [dict size $fast]}]
check_item same_arcs $matched [format "%d tables at SS, %d at FF, %d without a match %s" \
  [dict size $slow] [dict size $fast] [llength $unmatched] [lrange $unmatched 0 2]]
check_item clock_to_output [expr {$output_arcs && ![llength $output_slower]}] \
  "$output_arcs tables, [llength $output_slower] not faster at FF [lrange $output_slower 0 2]"
check_item setup [expr {$setup_arcs && ![llength $setup_slower]}] \
  "$setup_arcs tables, [llength $setup_slower] not smaller at FF [lrange $setup_slower 0 2]"

# See each clock pin carry its pulse width, period and tree arcs
# The tree's arcs name no related pin.
set arcs(SS) [model_arcs $slow]
set arcs(FF) [model_arcs $fast]
set absent {}
set periods {}
foreach corner {SS FF} {
  foreach clock {core_clk axi_clk} {
    foreach {related type} [list $clock min_pulse_width $clock minimum_period \
                              "" max_clock_tree_path "" min_clock_tree_path] {
      if {![dict exists $arcs($corner) [list $clock $related $type]]} {
        lappend absent "$clock $type at $corner"
      }
    }
    set key [list $clock $clock minimum_period late rise_constraint]
    set tables [expr {$corner eq "SS" ? $slow : $fast}]
    if {[dict exists $tables $key]} {
      dict set periods "$clock $corner" [tcl::mathfunc::max {*}[dict get $tables $key values]]
    }
  }
}
check_item clock_arcs [expr {![llength $absent]}] \
  "[llength $absent] absent [lrange $absent 0 3], minimum periods (ps) $periods"

# The shift mode must carry every chain's ports on the clock that shifts it
# Chains 0 to 14 shift on core_clk and chain 15 on axi_clk, as they are
# stitched, and both clocks shift at 100 MHz.
if {$mode eq "shift"} {
  set shift_period 10000
  set broken {}
  foreach corner {SS FF} {
    for {set chain 0} {$chain < 16} {incr chain} {
      lassign [expr {$chain == 15 ? {axi_clk core_clk} : {core_clk axi_clk}}] clock other
      foreach {pin type} [list scan_in\[$chain\] setup_rising scan_in\[$chain\] hold_rising \
                             scan_out\[$chain\] rising_edge] {
        if {![dict exists $arcs($corner) [list $pin $clock $type]]} {
          lappend broken "$pin no $type on $clock at $corner"
        }
        if {[dict exists $arcs($corner) [list $pin $other $type]]} {
          lappend broken "$pin $type on $other at $corner"
        }
      }
    }
  }
  check_item scan_chains [expr {![llength $broken]}] \
    "16 chains at SS and FF, [llength $broken] arcs absent or on the other clock [lrange $broken 0 3]"
  set slow_clocks [dict keys [dict filter $periods script {clock period} {expr {$period > $shift_period}}]]
  check_item shift_period [expr {[dict size $periods] == 4 && ![llength $slow_clocks]}] \
    "[dict size $periods] minimum periods, [llength $slow_clocks] over $shift_period ps $slow_clocks"
}

check_finish
