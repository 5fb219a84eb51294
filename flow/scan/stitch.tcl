# Scan chain stitching

# Runs inside procedures so that no name of the layout flow is touched
namespace eval scan_stitch {}

proc scan_stitch::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follow a clock net back through buffers and clock gates to its input port
proc scan_stitch::clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order {x y item} triples along a snake of horizontal bands
proc scan_stitch::snake {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set sorted [lsort -integer -index 1 $keyed]
  lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 2 }
}

proc scan_stitch::pin_location {bterm} {
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} { return {} }
  list $x $y
}

proc scan_stitch::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_stitch::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_stitch::output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch::run {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Chains 0 to 14 shift on core_clk and chain 15 on axi_clk, as constraints/test_ports.sdc times them
  set chain_clocks [concat [lrepeat 15 core_clk] axi_clk]

  # Synchronizer flops, which the swap leaves plain
  set sync_patterns {u_core_reset.* u_axi_reset.* *.u_sync.*}
  set band_um 10.0
  set tree_fanout 20
  set tree_buffer BUFx4_ASAP7_75t_R
  set port_buffer BUFx2_ASAP7_75t_R
  if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_file $::env(SCAN_CHAINS)
  } else {
    set chain_file build/scan/chains.tsv
  }

  # Collect the scan flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    if {$clock ni [lsort -unique $chain_clocks]} {
      error "scan stitch: $name is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock [list {*}[centre $inst] $inst]
  }

  # Split each domain along its snake into chains of equal length
  set band [expr {int($band_um * $dbu)}]
  set chains [dict create]
  foreach clock [lsort -unique $chain_clocks] {
    set numbers [lsearch -all $chain_clocks $clock]
    if {![dict exists $domains $clock]} { error "scan stitch: no scan flop on $clock" }
    set flops [snake [dict get $domains $clock] $band]
    set count [llength $numbers]
    set total [llength $flops]
    if {$total < $count} { error "scan stitch: $total flops on $clock for $count chains" }
    set start 0
    foreach chain $numbers index [lsearch -all $numbers *] {
      set length [expr {$total / $count + ($index < $total % $count)}]
      dict set chains $chain [lrange $flops $start [expr {$start + $length - 1}]]
      incr start $length
    }
    puts "scan stitch: $clock has $total scan flops in $count chains"
  }

  # Wire each chain from scan_in to scan_out
  set listing [list [join {chain position clock instance} "\t"]]
  set tie_nets {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set in_place [pin_location $in_bterm]
    set out_place [pin_location $out_bterm]

    # Start the chain at the end nearer its scan_in pin
    if {[llength $in_place] && [llength $out_place]} {
      set first [lrange [lindex $flops 0] 0 1]
      set last [lrange [lindex $flops end] 0 1]
      if {[distance $in_place $last] + [distance $out_place $first] < [distance $in_place $first] + [distance $out_place $last]} {
        set flops [lreverse $flops]
      }
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
      set inst [lindex $flop 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $block [$inst findITerm QN] "scan_chain${chain}_$position"]
      set name [string map {\\[ [ \\] ]} [$inst getName]]
      lappend listing [join [list $chain $position [lindex $chain_clocks $chain] $name] "\t"]
      incr position
    }

    # Never end a chain on a synchronizer's first stage
    set last_name [[lindex $flops end 2] getName]
    foreach pattern $sync_patterns {
      if {[string match $pattern $last_name]} { error "scan stitch: chain $chain ends on synchronizer $last_name" }
    }

    # Drive scan_out through its port buffer from the last flop
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      lappend tie_nets [$input getNet]
      $input disconnect
    } else {
      if {$driver ne "NULL"} {
        lappend tie_nets $out_net
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
      [$buffer findITerm Y] connect $out_net
      set input [$buffer findITerm A]
      if {[llength $out_place]} {
        $buffer setLocation {*}$out_place
        $buffer setPlacementStatus PLACED
      }
    }
    $input connect $previous
    puts "scan stitch: chain $chain on [lindex $chain_clocks $chain], [llength $flops] flops"
  }

  # Remove tie cells that the scan outputs no longer use
  foreach net [lsort -unique $tie_nets] {
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }

  file mkdir [file dirname $chain_file]
  set channel [open $chain_file w]
  puts $channel [join $listing "\n"]
  close $channel
  puts "scan stitch: [dict size $chains] chains written to $chain_file"

  # Buffer tree on scan_en, built by location from the enable pins up
  set scan_en_net [$block findNet scan_en]
  set loads {}
  foreach iterm [$scan_en_net getITerms] {
    lappend loads [list {*}[centre [$iterm getInst]] $iterm]
  }
  set level 0
  set buffer_master [$db findMaster $tree_buffer]
  while {[llength $loads] > $tree_fanout} {
    set next {}
    set ordered [snake $loads [expr {$band * (1 << $level)}]]
    for {set start 0} {$start < [llength $ordered]} {incr start $tree_fanout} {
      set group [lrange $ordered $start [expr {$start + $tree_fanout - 1}]]
      set index [llength $next]
      set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
    }
    puts "scan stitch: scan_en tree level $level has [llength $next] buffers"
    set loads $next
    incr level
  }
  foreach load $loads {
    set iterm [lindex $load 2]
    if {[$iterm getNet] ne $scan_en_net} {
      $iterm connect $scan_en_net
    }
  }
}

scan_stitch::run
