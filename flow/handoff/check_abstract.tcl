# Read back the LEF abstract

source [file join [file dirname [file normalize [info script]]] check.tcl]

set lef_file [require_file $::env(HANDOFF_LEF) "abstract"]
set pins_file [require_file $::env(HANDOFF_PINS) "pin order"]

# Read the abstract in a fresh session with the technology LEF
read_lef $tech_lef
set messages [quiet_read [list read_lef $lef_file]]
check_item lef_reads [expr {![llength $messages]}] \
  "[llength $messages] warnings or errors [lrange $messages 0 2]"
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  check_item macro 0 "$lef_file has no macro $design"
  check_finish
}
stage_log "read $lef_file"

# Convert lengths by the technology's units, since no design is loaded
proc lef_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Take the outline and each pin from the pin order of the DEF
set expected {}
set outline {die ([0-9.]+) by ([0-9.]+) um, notch from x ([0-9.]+) y ([0-9.]+)}
foreach line [split [read_text $pins_file] "\n"] {
  if {[regexp $outline $line -> width height notch_x notch_y]} {
    continue
  }
  if {[regexp {^(\w+) (\d+) (\S+) (\w+) ([-0-9.]+) ([-0-9.]+)$} $line -> edge order name layer x y]} {
    dict set expected $name [list $layer $x $y]
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "unread line in $pins_file: $line"
  }
}
if {![info exists width] || ![dict size $expected]} {
  error "$pins_file gives no outline or no pins"
}

check_item class [expr {[$master getType] eq "BLOCK"}] "[$master getType]"
set size [format "%.3f %.3f" [lef_microns [$master getWidth]] [lef_microns [$master getHeight]]]
check_item size [expr {$size eq [format "%.3f %.3f" $width $height]}] "$size um"

# Compare the pins with the design's
set found {}
set wrong {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set shape_layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    lappend supplies "$name [llength $boxes] shapes on $shape_layers"
    continue
  }
  dict set found $name 1
  if {![dict exists $expected $name]} {
    lappend wrong "$name is no port of the design"
    continue
  }
  lassign [dict get $expected $name] layer x y
  set box [lindex $boxes 0]
  set at [list [[$box getTechLayer] getName] \
    [format "%.3f" [lef_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
    [format "%.3f" [lef_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
  if {[llength $boxes] != 1 || $at ne [list $layer $x $y]} {
    lappend wrong "$name at $at, in the DEF at $layer $x $y"
  }
}
set missing {}
foreach name [dict keys $expected] {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
check_item pins [expr {![llength $missing] && ![llength $wrong]}] [format "%d signal pins, %d missing %s, %d misplaced %s" \
  [dict size $found] [llength $missing] [lrange $missing 0 4] [llength $wrong] [lrange $wrong 0 2]]
check_item supplies [expr {[llength $supplies] == 2 && [string match "* on M9" [lindex $supplies 0]]
  && [string match "* on M9" [lindex $supplies 1]]}] [join $supplies ", "]

# See each signal layer blocked over the L and open over the notch
set outline_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set area 0.0
  set outside 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    set x0 [lef_microns [$box xMin]]
    set y0 [lef_microns [$box yMin]]
    set x1 [lef_microns [$box xMax]]
    set y1 [lef_microns [$box yMax]]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    set in_notch [expr {$x1 > $notch_x + 1e-6 && $y1 > $notch_y + 1e-6}]
    if {$in_notch || $x0 < -1e-6 || $y0 < -1e-6 || $x1 > $width + 1e-6 || $y1 > $height + 1e-6} {
      incr outside
    }
  }
  check_item obstruction_$layer [expr {abs($area - $outline_area) < 0.01 && !$outside}] \
    [format "%.1f of %.1f um2 blocked, %d shapes outside the L" $area $outline_area $outside]
}

check_finish
