# Power of one interval

proc power_log {text} {
  puts "\[power\] $text"
  flush stdout
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc existing {path what} {
  if {![file exists $path]} {
    error "$what is missing: $path"
  }
  return $path
}

set libraries [required POWER_LIBS]
set database [existing [required POWER_DATABASE] "database"]
set parasitics [existing [required POWER_SPEF] "parasitics"]
set constraints [existing [required POWER_SDC] "constraints"]
set activity [existing [required POWER_ACTIVITY] "activity"]
set scope [required POWER_SCOPE]
set report [required POWER_REPORT]
set level [required POWER_LEVEL]
set interval [required POWER_INTERVAL]
set least_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 95.0}]
file mkdir [file dirname $report]
file delete -force $report

# Read the libraries and the layout
foreach library $libraries {
  read_liberty [existing $library "Liberty"]
}
read_db $database
power_log "$level: read [llength $libraries] libraries and $database"

# Read sign-off's parasitics, then the constraints on the built tree
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints

# Check that every driver with a load has parasitics
# The file leaves out nets without a load (spare cells, unread macro outputs
# and ports), whose drivers the timer lists as unannotated.
with_output_to_variable parasitic_text { report_parasitic_annotation -report_unannotated }
set dangling 0
set loaded {}
suppress_message STA 106
foreach line [split $parasitic_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend loaded $name
    continue
  }
  set loads 0
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
unsuppress_message STA 106
power_log "$level: parasitics from $parasitics; $dangling drivers without a load have none"
if {[llength $loaded] > 0} {
  error "[llength $loaded] drivers with a load have no parasitics from $parasitics, such as [lindex $loaded 0]"
}
if {![regexp {Found ([0-9]+) unannotated drivers} $parasitic_text -> listed] || $listed != $dangling} {
  error "parasitic annotation report not understood"
}

# Read the interval's activity
read_saif -scope $scope $activity

# Count the pins that the file annotates
with_output_to_variable annotation_text { report_activity_annotation }
set counted 0
set annotated 0
foreach line [split $annotation_text "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    incr counted $count
    if {$origin in {saif vcd}} {
      incr annotated $count
    }
  }
}
if {$counted == 0} {
  error "activity annotation report not understood: $annotation_text"
}
set share [expr {100.0 * $annotated / $counted}]
power_log [format "%s %s: %d of %d pins annotated from %s (%.2f%%)" $level $interval $annotated $counted \
  $activity $share]

# Report the power by group
with_output_to_variable power_text { report_power -digits 6 }
set groups {}
foreach line [split $power_text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    error "power report has no $group line"
  }
}

# Count the macros, whose power the tool takes from their Liberty alone
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}

# Write the report
set stream [open $report.new w]
puts $stream "level $level"
puts $stream "interval $interval"
puts $stream "database $database"
puts $stream "parasitics $parasitics"
puts $stream "constraints $constraints"
puts $stream "activity $activity"
puts $stream "scope $scope"
foreach library $libraries {
  puts $stream "library $library"
}
puts $stream [format "annotated %d %d %.4f" $annotated $counted $share]
puts $stream "macros $macros"
puts $stream "columns internal_w switching_w leakage_w total_w"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  puts $stream "group [string tolower $group] [join [dict get $groups $group] { }]"
}
puts $stream ""
puts $stream [string trim $annotation_text]
puts $stream ""
puts $stream [string trimright $power_text]
close $stream

if {$share < $least_annotated} {
  file rename -force $report.new $report.short
  error [format "only %.2f%% of the pins are annotated, fewer than %.1f%%" $share $least_annotated]
}
file rename -force $report.new $report
lassign [dict get $groups Total] internal switching leakage total
lassign [dict get $groups Macro] - - - macro_total
power_log [format "%s %s: total %.3f mW, of which %.3f mW in %d macros; written to %s" $level $interval \
  [expr {1000 * $total}] [expr {1000 * $macro_total}] $macros $report]
