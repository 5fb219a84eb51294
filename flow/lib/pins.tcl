# Pin table

# Read the table into a list of {edge start end ports}, with buses expanded
# to their bits in index order. Every port must be named exactly once.
proc read_pin_table {file} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend ports $base [list $index $name]
    } else {
      dict lappend ports $name [list 0 $name]
    }
  }

  set rows {}
  set named {}
  set stream [open $file]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 4} {
      error "$file:$line_number: expected edge, start, end and ports"
    }
    lassign $words edge start end
    if {$edge ni {west east north south}} {
      error "$file:$line_number: unknown edge $edge"
    }
    set names {}
    foreach base [lrange $words 3 end] {
      if {![dict exists $ports $base]} {
        error "$file:$line_number: no port $base"
      }
      if {[dict exists $named $base]} {
        error "$file:$line_number: $base is named twice"
      }
      dict set named $base 1
      foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
        lappend names [lindex $bit 1]
      }
    }
    lappend rows [list $edge $start $end $names]
  }
  close $stream

  foreach base [dict keys $ports] {
    if {![dict exists $named $base]} {
      error "$file: port $base has no place"
    }
  }
  return $rows
}

# Place each row's pins at the centres of equal slots from start to end,
# alternating between the edge's two layers.
proc place_pin_table {file width height notch_x notch_y} {
  set count 0
  foreach row [read_pin_table $file] {
    lassign $row edge start end names
    switch $edge {
      west  { set layers $::pins(hor_layers); set span $height }
      east  { set layers $::pins(hor_layers); set span $height }
      north { set layers $::pins(ver_layers); set span $width }
      south { set layers $::pins(ver_layers); set span $width }
    }
    set slots [llength $names]
    set step [expr {($end - $start) * $span / $slots}]
    set i 0
    foreach name $names {
      set along [expr {$start * $span + ($i + 0.5) * $step}]
      switch $edge {
        west  { set location [list 0 $along] }
        east  { set location [list $width $along] }
        north { set location [list $along $height] }
        south { set location [list $along 0] }
      }
      if {($edge eq "east" && $along > $notch_y) || ($edge eq "north" && $along > $notch_x)} {
        error "pin $name would lie on a notch edge"
      }
      place_pin -pin_name $name -layer [lindex $layers [expr {$i % 2}]] -location $location \
        -force_to_die_boundary
      incr i
      incr count
    }
  }
  stage_log "placed $count pins from [file tail $file]"
}
