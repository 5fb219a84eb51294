# primdist-fast metal-only ECO route

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist-fast/setup.tcl
source $script_dir/../lib/layout.tcl

if {![info exists ::env(PNR_THREADS)]} {
  error "PNR_THREADS is not set"
}
set_thread_count $::env(PNR_THREADS)
set base_def [require_file $::env(METAL_ECO_DEF) "routed layout"]
set edit_file [require_file $::env(METAL_ECO_EDITS) "connection edits"]
set out_dir $::env(METAL_ECO_DIR)
file mkdir $out_dir

# Pins of a net, as instance/pin or PIN port, each with its {layer x0 y0 x1 y1} boxes
proc net_pins {net} {
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins "PIN [$bterm getName]" $boxes
  }
  return $pins
}

# Find an instance or net as spelled, or with its bus indices escaped as in the DEF
proc find_named {kind name} {
  set object [[block] find$kind $name]
  if {$object eq "NULL" && ![string match {*\\*} $name]} {
    set object [[block] find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Whether a wire shape touches a pin box
proc touches {shape box} {
  lassign $box layer left bottom right top
  if {[lindex $shape 0] eq "via"} {
    lassign $shape - via x y
    return [expr {$layer in [list [$via getBottomLayer] [$via getTopLayer]] \
      && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
  }
  lassign $shape - shape_layer x0 y0 x1 y1
  return [expr {$shape_layer eq $layer && $x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom}]
}

# Shapes of a net's wire: {rect layer x0 y0 x1 y1} or {via via x y}
# The path iterator leaves out the RECT patches, which are added from the DEF.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::path_itr begin $wire
    while {[$::path_itr getNextPath $::path]} {
      while {[$::path_itr getNextShape $::path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $::path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
          lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    lappend shapes {*}[dict get $::patches [$net getName]]
  }
  return $shapes
}

# Layers and via counts of a net's wire, and its highest routing level
proc wire_layers {net} {
  set layers {}
  set vias {}
  set top 0
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      dict incr vias [$via getName]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
        set top [expr {max($top, [$layer getRoutingLevel])}]
      }
    } else {
      set layer [lindex $shape 1]
      dict set layers [$layer getName] 1
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return [list [lsort [dict keys $layers]] $vias $top]
}

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set start [clock milliseconds]

# Read the routed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $base_def
set tech [[ord::get_db] getTech]
stage_log "read $base_def: [llength [[block] getNets]] nets"

# Keep the changed nets on M4 and below
set eco_bottom $layers(signal_min)
set eco_top M4
set eco_top_level [[$tech findLayer $eco_top] getRoutingLevel]

# Collect the RECT patches of the wiring from the DEF text
set patches [dict create]
set stream [open $base_def]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    continue
  }
  if {[string first " RECT " $line] < 0} {
    continue
  }
  set words [join [regexp -all -inline {\S+} $line]]
  if {![regexp {^(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)(?: ;)?$} \
          $words -> layer_name x y left bottom right top]} {
    error "unparsed patch in net $net_name: $line"
  }
  set layer [$tech findLayer $layer_name]
  dict lappend patches $net_name [list rect $layer [expr {$x + $left}] [expr {$y + $bottom}] \
    [expr {$x + $right}] [expr {$y + $top}]]
}
close $stream
stage_log "patches: [dict size $patches] nets have RECT patches"

# Apply the connection edits
set before [dict create]
set created {}
set line_number 0
foreach line [split [read_text $edit_file] \n] {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set where "$edit_file:$line_number"
  lassign $words verb inst_name pin_name net_name
  if {!(($verb eq "connect" && [llength $words] == 4) || ($verb eq "disconnect" && [llength $words] == 3))} {
    error "$where: expected 'connect INSTANCE PIN NET' or 'disconnect INSTANCE PIN': $line"
  }
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    error "$where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$where: $inst_name/$pin_name is a supply pin"
  }
  set old [$iterm getNet]
  if {$verb eq "disconnect"} {
    if {$old eq "NULL"} {
      error "$where: $inst_name/$pin_name is not connected"
    }
    set net $old
  } else {
    if {$old ne "NULL"} {
      error "$where: $inst_name/$pin_name is already connected to [$old getName]"
    }
    set net [find_named Net $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $net_name]
      lappend created $net_name
      dict set before $net_name {}
    }
  }
  if {[$net isSpecial]} {
    error "$where: [$net getName] is a special net"
  }
  if {![dict exists $before [$net getName]]} {
    dict set before [$net getName] [lsort [dict keys [net_pins $net]]]
  }
  if {$verb eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  stage_log "$verb $inst_name/$pin_name [$net getName]"
}
if {![dict size $before]} {
  error "$edit_file holds no edit"
}
set changed [lmap name [dict keys $before] {[block] findNet $name}]
stage_log "edits: [llength $changed] changed nets, [llength $created] new"

# Check that the changed nets' wiring lies below M5
foreach net $changed {
  lassign [wire_layers $net] used vias top
  if {$top > $eco_top_level} {
    error "changed net [$net getName] is wired on $used; rerouting it would change layers above $eco_top"
  }
}

# Take out the changed nets' wires
# The router's own patches on the new wires are not read back, so the
# report and checks below see the paths and vias only.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset patches [$net getName]
}

# Freeze every other net as special wiring
# The router treats special wiring as fixed, so the nets around the changed
# ones keep their wires exactly. Shapes are COREWIRE because the router
# extends the ends of special boxes of type NONE by half a width.
set frozen 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $before [$net getName]]} {
    continue
  }
  set shapes [wire_shapes $net]
  if {[llength $shapes]} {
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] COREWIRE
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr frozen
}
stage_log "froze $frozen nets as special wiring"

# Route the changed nets on the lower layers only
set route_start [clock milliseconds]
set_routing_layers -signal $eco_bottom-$eco_top -clock $eco_bottom-$eco_top
global_route -verbose
set drc_file $out_dir/metal_route_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -droute_end_iter $route(end_iteration) \
  -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
stage_log [format "route took %.1f s" $route_seconds]
set violations [drt::detailed_route_num_drvs]
set listed [regexp -all -line {^violation type:} [read_text [require_file $drc_file "router violations"]]]
stage_log "router violations: $violations, listed $listed"

# Report each changed net
set report [open $out_dir/metal_route.rpt w]
puts $report [format "route_seconds %.1f router_violations %d changed_nets %d new_nets %d" \
  $route_seconds $violations [llength $changed] [llength $created]]
foreach net $changed {
  set name [$net getName]
  set pin_boxes [net_pins $net]
  set pins_after [lsort [dict keys $pin_boxes]]
  set wire [$net getWire]
  if {[llength $pins_after] > 1 && $wire eq "NULL"} {
    error "changed net $name is not routed"
  }
  lassign [wire_layers $net] used vias top
  if {$top > $eco_top_level} {
    error "changed net $name was routed on $used"
  }

  # Check that the wire reaches every pin of the net
  set shapes [wire_shapes $net]
  dict for {pin boxes} [expr {[llength $pins_after] > 1 ? $pin_boxes : {}}] {
    set reached 0
    foreach box $boxes {
      foreach shape $shapes {
        if {[touches $shape $box]} {
          set reached 1
          break
        }
      }
    }
    if {!$reached} {
      error "changed net $name does not reach $pin"
    }
  }

  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  puts $report "\nnet $name[expr {$name in $created ? { (new)} : {}}]"
  puts $report "  pins before: [expr {[llength [dict get $before $name]] ? [join [dict get $before $name]] : {none}}]"
  puts $report "  pins after:  [expr {[llength $pins_after] ? [join $pins_after] : {none}}]"
  puts $report [format "  wire length: %.3f um" $length]
  puts $report "  layers: [expr {[llength $used] ? [join $used] : {none}}]"
  puts $report "  vias: [expr {[dict size $vias] ? [join [lmap {via count} $vias {string cat $via " x" $count}] {, }] : {none}}]"
  stage_log [format "%s: %d pins, %.3f um on %s" $name [llength $pins_after] $length [join $used]]
}
close $report
if {$violations || $listed} {
  error "the router left $violations violations (see $drc_file)"
}

# Write the scratch layout and the list of changed nets
write_def $out_dir/metal_route.def
set stream [open $out_dir/metal_route_nets.txt w]
foreach net $changed {
  puts $stream [$net getName]
}
close $stream
stage_log [format "wrote %s/metal_route.def, .rpt and _nets.txt in %.1f s" $out_dir \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
