# Spare cells and revision ties

set script_dir [file dirname [file normalize [info script]]]
# Read the grade's settings unless a derivative names its own
set setup_file [expr {[info exists ::env(SPARES_SETUP)] ? $::env(SPARES_SETUP) : "$script_dir/../primdist-fast/setup.tcl"}]
source $setup_file
source $script_dir/../lib/layout.tcl

set def_file $::env(PNR_DEF)
set record_file $::env(SPARES_RECORD)
set chains_file $::env(SCAN_CHAINS)
set report_file $::env(SPARES_REPORT)
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set revision_expected [expr {[info exists ::env(REVISION_EXPECTED)] ? $::env(REVISION_EXPECTED) : ""}]
if {$revision_expected ne "" && ![string is integer -strict $revision_expected]} {
  error "expected revision '$revision_expected' is not a number"
}
set started [clock milliseconds]
set faults {}

proc progress {text} {
  puts [format "spares: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
  flush stdout
}

proc fault {kind name text} {
  set line [format "FAIL %-17s %s %s" $kind $name $text]
  lappend ::faults $line
  puts $line
  flush stdout
}

# Mark the spare's line of the report too
proc spare_fault {kind name text} {
  dict lappend ::status $name $kind
  fault $kind $name $text
}

proc read_lines {path what} {
  set lines [split [string trimright [read_text [require_file $path $what]] "\n"] "\n"]
  if {![llength $lines]} {
    error "$what is empty: $path"
  }
  return $lines
}

proc same_place {inst x y orient} {
  lassign [$inst getLocation] ix iy
  expr {abs([microns $ix] - $x) < 0.0006 && abs([microns $iy] - $y) < 0.0006 && [$inst getOrient] eq $orient}
}

proc place_text {inst} {
  lassign [$inst getLocation] x y
  format "%.3f %.3f %s" [microns $x] [microns $y] [$inst getOrient]
}

# Net ends, as {iterm ITERM} or {port BTERM}
proc net_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc net_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc end_name {end} {
  lassign $end kind object
  if {$kind eq "open"} {
    return $object
  }
  if {$kind eq "port"} {
    return "port [plain_name [$object getName]]"
  }
  return "[plain_name [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# Buffers and delay cells keep the polarity, inverters flip it
proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUFx|HB[0-9])} $name]} {
    return buffer
  }
  if {[regexp {^(INVx|CKINVDCx)} $name]} {
    return inverter
  }
  return ""
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a net back through repeaters to a port or a cell output
# Returns {end inverters repeaters}, where end is {port BTERM}, {iterm ITERM}
# or {open TEXT}.
proc trace_back {net kinds} {
  set inverters 0
  set repeaters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return [list [list open "[llength $drivers] drivers on [plain_name [$net getName]]"] $inverters $repeaters]
    }
    set driver [lindex $drivers 0]
    if {[lindex $driver 0] eq "port"} {
      return [list $driver $inverters $repeaters]
    }
    set inst [[lindex $driver 1] getInst]
    set kind [repeater_kind [$inst getMaster]]
    if {$kind ni $kinds} {
      return [list $driver $inverters $repeaters]
    }
    incr repeaters
    if {$kind eq "inverter"} {
      incr inverters
    }
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return [list [list open "[plain_name [$inst getName]] has no input net"] $inverters $repeaters]
    }
  }
  return [list [list open "more than 64 repeaters"] $inverters $repeaters]
}

# Follow a net forward through buffers to the pins and ports that read it
proc trace_loads {net} {
  set found {}
  foreach load [net_loads $net] {
    lassign $load kind object
    if {$kind eq "iterm" && [repeater_kind [[$object getInst] getMaster]] eq "buffer"} {
      set output [lindex [signal_pins [$object getInst] OUTPUT] 0]
      set next [$output getNet]
      if {$next eq "NULL"} {
        lappend found [list open "[end_name $load] drives no net"]
      } else {
        lappend found {*}[trace_loads $next]
      }
    } else {
      lappend found $load
    }
  }
  return $found
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
progress "reading $def_file"
read_def [require_file $def_file "layout"]

# Index the instances by their plain names
set by_name [dict create]
set spare_names {}
foreach inst [[block] getInsts] {
  set name [plain_name [$inst getName]]
  dict set by_name $name $inst
  if {[string match spare_* $name]} {
    lappend spare_names $name
  }
}
progress "[dict size $by_name] instances, [llength $spare_names] named spare_*"

# Read the placement record
set record [dict create]
set revision_record [dict create]
set lines [read_lines $record_file "spare record"]
if {[lindex $lines 0] ne [join {island instance master x_um y_um orient} "\t"]} {
  error "spare record $record_file: unexpected header '[lindex $lines 0]'"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  lassign $fields island name master x y orient
  if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y] ||
      $orient ni {R0 R90 R180 R270 MY MX MXR90 MYR90}} {
    error "spare record $record_file: cannot parse '$line'"
  }
  set entry [dict create island $island master $master x $x y $y orient $orient]
  if {$island eq "revision"} {
    dict set revision_record $name $entry
  } elseif {[regexp {^spare_\d+$} $island] && [string match ${island}_* $name]} {
    dict set record $name $entry
  } else {
    error "spare record $record_file: instance $name does not belong to island $island"
  }
}
progress "[dict size $record] spares and [dict size $revision_record] revision ties in $record_file"

# Compare the record with the island contents of the grade's settings
set expected_names {}
for {set index 0} {$index < $spares(islands)} {incr index} {
  set island [format "spare_%02d" $index]
  lappend expected_names ${island}_tie $spares(tie)
  foreach {kind master count} $spares(cells) {
    for {set number 0} {$number < $count} {incr number} {
      lappend expected_names ${island}_${kind}_$number $master
    }
  }
}
foreach {name master} $expected_names {
  if {![dict exists $record $name]} {
    fault record $name "is not in $record_file"
  } elseif {[dict get $record $name master] ne $master} {
    fault record $name "is recorded as [dict get $record $name master], the settings give $master"
  }
}
foreach name [dict keys $record] {
  if {$name ni [dict keys $expected_names]} {
    fault record $name "is recorded but not in the settings' islands"
  }
}

# Read the scan chains
set chain_of [dict create]
set chain_members [dict create]
set lines [read_lines $chains_file "scan chain list"]
if {[lindex $lines 0] ne [join {chain position clock instance} "\t"]} {
  error "scan chain list $chains_file: unexpected header '[lindex $lines 0]'"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  lassign $fields chain position chain_clock name
  if {[llength $fields] != 4 || ![string is integer -strict $chain] || ![string is integer -strict $position]} {
    error "scan chain list $chains_file: cannot parse '$line'"
  }
  dict set chain_of $name [list $chain $position $chain_clock]
  dict set chain_members $chain $position $name
}
progress "[dict size $chain_of] scan flops in [dict size $chain_members] chains in $chains_file"

# Read the spares that a metal change has used
set used {}
if {$used_file ne ""} {
  foreach line [read_lines $used_file "used spare list"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[llength [split $name " \t"]] != 1} {
      error "used spare list $used_file: cannot parse '$line'"
    }
    if {![dict exists $record $name]} {
      fault used $name "is listed as used but is not a recorded spare"
    }
    lappend used $name
  }
  progress "[llength $used] spares used by the metal change, from $used_file"
}

# Find the port nets
set clock_port core_clk
set scan_enable_port scan_en
foreach port [list $clock_port $scan_enable_port] {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "layout has no net on port $port"
  }
}

# Check the presence, master and place of each spare
set status [dict create]
set placed_text [dict create]
progress "checking the presence, master and place of [dict size $record] spares"
dict for {name entry} $record {
  if {![dict exists $by_name $name]} {
    spare_fault missing $name "is recorded in [dict get $entry island] but not in the layout"
    continue
  }
  set inst [dict get $by_name $name]
  dict set placed_text $name [place_text $inst]
  if {[[$inst getMaster] getName] ne [dict get $entry master]} {
    spare_fault master $name "is [[$inst getMaster] getName], recorded as [dict get $entry master]"
  }
  if {![$inst isPlaced]} {
    spare_fault moved $name "is unplaced"
  } elseif {![same_place $inst [dict get $entry x] [dict get $entry y] [dict get $entry orient]]} {
    spare_fault moved $name "is at [place_text $inst], recorded at [dict get $entry x] [dict get $entry y] [dict get $entry orient]"
  }
}

foreach name $spare_names {
  if {![dict exists $record $name]} {
    fault extra_spare $name "is not in $record_file"
  }
}

# Check the connections of the unused spares, island by island
set flops_in_chains 0
set flops 0
for {set index 0} {$index < $spares(islands)} {incr index} {
  set island [format "spare_%02d" $index]
  set members [lsort [lmap name [dict keys $record] {expr {[string match ${island}_* $name] ? $name : [continue]}}]]

  # Find the island's tie net and its one driver
  set tie_net [[block] findNet ${island}_tie_low]
  if {$tie_net eq "NULL"} {
    spare_fault tie_driver ${island}_tie "has no net ${island}_tie_low"
  } else {
    set drivers [lmap end [net_drivers $tie_net] {end_name $end}]
    if {$drivers ne [list ${island}_tie/[lindex $tie_low 1]]} {
      spare_fault tie_driver ${island}_tie "net ${island}_tie_low is driven by {[join $drivers {, }]}"
    }
  }

  foreach name $members {
    if {$name in $used || ![dict exists $by_name $name] || [string match *_tie $name]} {
      continue
    }
    set inst [dict get $by_name $name]
    set is_flop [string match *_flop_* $name]

    # Tie the gate inputs and the flop's data
    foreach iterm [signal_pins $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      if {$is_flop && $pin ne "D"} {
        continue
      }
      set net [$iterm getNet]
      if {$tie_net eq "NULL" || $net ne $tie_net} {
        set net_name [expr {$net eq "NULL" ? "no net" : "net [plain_name [$net getName]]"}]
        spare_fault tie_input $name "pin $pin is on $net_name, not ${island}_tie_low"
      }
    }

    # Leave the gate outputs open
    if {!$is_flop} {
      foreach iterm [signal_pins $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set loads [lmap end [net_loads $net] {end_name $end}]
        foreach bterm [$net getBTerms] {
          lappend loads "port [plain_name [$bterm getName]]"
        }
        set loads [lsort -unique $loads]
        if {[llength $loads]} {
          spare_fault output_load $name "pin [[$iterm getMTerm] getName] drives {[join [lrange $loads 0 4] {, }]}"
        }
      }
      continue
    }
    incr flops

    # Clock the flop from a leaf of the ungated core clock tree
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      spare_fault clock_path $name "pin CLK has no net"
    } else {
      lassign [trace_back $clock_net {buffer inverter}] end inverters repeaters
      if {[lindex $end 0] ne "port" || [[lindex $end 1] getName] ne $clock_port} {
        spare_fault clock_path $name "clock traces back to [end_name $end] after $repeaters repeaters, not to port $clock_port"
      }
    }

    # Enable the scan path from scan_en or its buffer tree
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL"} {
      spare_fault scan_enable $name "pin SE has no net"
    } else {
      lassign [trace_back $enable_net {buffer inverter}] end inverters repeaters
      if {[lindex $end 0] ne "port" || [[lindex $end 1] getName] ne $scan_enable_port || $inverters % 2} {
        spare_fault scan_enable $name "SE traces back to [end_name $end] through $inverters inverters, not to port $scan_enable_port"
      }
    }

    # Find the flop in its chain
    if {![dict exists $chain_of $name]} {
      spare_fault chain_list $name "is not in $chains_file"
      continue
    }
    lassign [dict get $chain_of $name] chain position chain_clock
    if {$chain_clock ne $clock_port} {
      spare_fault chain_list $name "is listed on chain $chain of $chain_clock"
    }
    set positions [dict get $chain_members $chain]
    set last [expr {![dict exists $positions [expr {$position + 1}]]}]

    # Drive SI from the previous flop's QN or from scan_in
    set si_net [[$inst findITerm SI] getNet]
    if {$position == 0} {
      set expected "port scan_in\[$chain\]"
    } elseif {[dict exists $positions [expr {$position - 1}]]} {
      set expected "[dict get $positions [expr {$position - 1}]]/QN"
    } else {
      set expected "position [expr {$position - 1}] of chain $chain, which is not listed"
    }
    # Repair may put buffers or inverter pairs on the chain's net, which
    # keep the shifted value; an odd count of inverters would invert it.
    if {$si_net eq "NULL"} {
      set found "no net"
      set flips 0
    } else {
      lassign [trace_back $si_net {buffer inverter}] end flips
      set found [end_name $end]
      if {$flips % 2} {
        append found " through an odd count of inverters ($flips)"
      }
    }
    set si_good [expr {$found eq $expected}]
    if {!$si_good} {
      spare_fault scan_in $name "SI is driven by $found, chain $chain position $position wants $expected"
    }

    # Let QN feed only the next SI of the chain or the scan_out buffer
    if {$last} {
      set expected "port scan_out\[$chain\]"
    } else {
      set expected "[dict get $positions [expr {$position + 1}]]/SI"
    }
    set qn_net [[$inst findITerm QN] getNet]
    set readers [expr {$qn_net eq "NULL" ? {} : [lmap end [trace_loads $qn_net] {end_name $end}]}]
    set qn_good [expr {$readers eq [list $expected]}]
    if {!$qn_good} {
      set text [expr {[llength $readers] ? "{[join [lrange $readers 0 4] {, }]}" : "nothing"}]
      spare_fault scan_out $name "QN feeds $text, chain $chain position $position wants $expected"
    }
    if {$si_good && $qn_good} {
      incr flops_in_chains
    }
  }
  progress [format "island %s: %d spares, %d faults" $island [llength $members] \
    [llength [lsearch -all -regexp $faults "^FAIL \\S+ +${island}_"]]]
}

# Read the revision from its tie pairs
set revision 0
set revision_known 1
set revision_lines {}
progress "reading the revision ties"
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  set drives {}
  set bit_name "u_regs.u_revision.g_bit\[$bit\]"
  foreach kind {high low} {
    set name $bit_name.u_$kind
    if {![dict exists $by_name $name]} {
      fault revision_missing $name "is not in the layout"
      continue
    }
    set inst [dict get $by_name $name]
    lappend pair $inst
    if {![dict exists $revision_record $name]} {
      fault revision_record $name "is not in $record_file"
    } else {
      set entry [dict get $revision_record $name]
      if {[[$inst getMaster] getName] ne [dict get $entry master]} {
        fault revision_master $name "is [[$inst getMaster] getName], recorded as [dict get $entry master]"
      }
      if {![same_place $inst [dict get $entry x] [dict get $entry y] [dict get $entry orient]]} {
        fault revision_moved $name "is at [place_text $inst], recorded at [dict get $entry x] [dict get $entry y] [dict get $entry orient]"
      }
    }
    set output [lindex [signal_pins $inst OUTPUT] 0]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]]} {
      lappend drives $kind
    }
  }
  if {[llength $pair] != 2} {
    set revision_known 0
    lappend revision_lines "revision bit $bit  pair incomplete"
    continue
  }

  # Abut the pair in one row
  lassign $pair first second
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  set first_width [[$first getMaster] getWidth]
  set second_width [[$second getMaster] getWidth]
  if {$first_y != $second_y || [$first getOrient] ne [$second getOrient] ||
      ($first_x + $first_width != $second_x && $second_x + $second_width != $first_x)} {
    fault revision_adjacent $bit_name "u_high at [place_text $first] and u_low at [place_text $second] do not abut"
  }

  if {[llength $drives] != 1} {
    fault revision_load $bit_name "[expr {[llength $drives] ? "both ties drive" : "neither tie drives"}] a load"
    set revision_known 0
    set value ?
  } else {
    set value [expr {$drives eq "high"}]
    set revision [expr {$revision | ($value << $bit)}]
  }
  lappend revision_lines [format "revision bit %d  u_high %s  u_low %s  driving %s  value %s" $bit \
    [place_text $first] [place_text $second] [expr {[llength $drives] ? [join $drives ,] : "none"}] $value]
}
set revision_text [expr {$revision_known ? [format "%d (8'h%02x)" $revision $revision] : "unknown"}]
if {$revision_expected ne ""} {
  if {!$revision_known || $revision != $revision_expected} {
    fault revision_value u_regs.u_revision "reads $revision_text, expected $revision_expected"
  }
  append revision_text ", expected $revision_expected"
}

# Count the standard cells and their area
# Macros, taps, fill and decap cells are left out of both counts.
set cells 0
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set spares_fixed 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || ![$inst isPlaced]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $record [plain_name [$inst getName]]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    if {[$inst isFixed]} {
      incr spares_fixed
    }
  }
}
set islands [llength [lsort -unique [lmap name [dict keys $placed_text] {dict get $record $name island}]]]

# Write the report
set stream [open $report_file w]
puts $stream "spare cells of $def_file against $record_file"
puts $stream [format "%-20s %-7s %-9s %9s %9s %-6s %s" spare type island x_um y_um orient status]
foreach name [dict keys $record] {
  regexp {^spare_\d+_([a-z0-9]+?)(_\d+)?$} $name -> type
  if {[dict exists $placed_text $name]} {
    lassign [dict get $placed_text $name] x y orient
  } else {
    lassign {- - -} x y orient
  }
  if {[dict exists $status $name]} {
    set text [join [lsort -unique [dict get $status $name]] ,]
  } elseif {$name in $used} {
    set text used
  } else {
    set text ok
  }
  puts $stream [format "%-20s %-7s %-9s %9s %9s %-6s %s" $name $type [dict get $record $name island] $x $y $orient $text]
}
foreach line $revision_lines {
  puts $stream $line
}
set summary [list \
  [format "spares %d of %d recorded, %d used, %d fixed in place" $spare_cells [dict size $record] [llength $used] $spares_fixed] \
  [format "spare_share_cells %.2f%% (%d of %d standard cells, without macros, taps, fill and decap)" \
    [expr {$cells ? 100.0 * $spare_cells / $cells : 0}] $spare_cells $cells] \
  [format "spare_share_area %.2f%% (%.1f of %.1f um2 of standard cells)" \
    [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] $spare_area $cell_area] \
  [format "islands %d of %d" $islands $spares(islands)] \
  [format "spare_flops_in_chains %d of %d unused" $flops_in_chains $flops] \
  "revision $revision_text" \
  [format "faults %d" [llength $faults]]]
foreach line $summary {
  puts $stream $line
  progress $line
}
foreach line $faults {
  puts $stream $line
}
puts $stream [expr {[llength $faults] ? "spare check failed" : "spare check passed"}]
close $stream
progress "wrote $report_file"
if {[llength $faults]} {
  exit 1
}
