# ECO lookups on a routed database

namespace eval eco {}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers, inverters and delay cells, which scan and repair put between
# two chain flops or behind a port
proc eco::is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc eco::is_scan_flop {inst} {
  regexp -- $::scan(flop_pattern) [[$inst getMaster] getName]
}

proc eco::is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Walk back from a net through repeaters to the flop or scan_in port that
# feeds it; returns {flop INST} or {port NAME} or {}
proc eco::scan_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![is_repeater $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Scan chains in shift order, traced from each flop's SI pin: a dict from
# chain number to its flops. Flops that no chain reaches are returned as
# chain "loose".
proc eco::scan_chains {} {
  set next [dict create]
  set heads [dict create]
  set flops {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lappend flops $inst
    set si [$inst findITerm SI]
    set source [expr {[$si getNet] eq "NULL" ? {} : [scan_source [$si getNet]]}]
    lassign $source kind item
    if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} [plain_name $item] -> chain]} {
      dict set heads $chain $inst
    } elseif {$kind eq "flop"} {
      dict set next $item $inst
    }
  }
  set chains [dict create]
  set reached [dict create]
  foreach chain [lsort -integer [dict keys $heads]] {
    set inst [dict get $heads $chain]
    set members {}
    while {$inst ne "" && ![dict exists $reached $inst]} {
      dict set reached $inst 1
      lappend members $inst
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    dict set chains $chain $members
  }
  set loose {}
  foreach inst $flops {
    if {![dict exists $reached $inst]} {
      lappend loose $inst
    }
  }
  dict set chains loose $loose
  return $chains
}

# Chain and position of every chained flop
proc eco::chain_positions {chains} {
  set positions [dict create]
  dict for {chain members} $chains {
    if {$chain eq "loose"} {
      continue
    }
    set position 0
    foreach inst $members {
      dict set positions $inst [list $chain $position]
      incr position
    }
  }
  return $positions
}

# Clock port that a clock net comes from, through buffers and clock gates
proc eco::clock_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock pins of flops on a net, and all its loads
proc eco::clock_loads {net} {
  set flops 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
      incr flops
    }
  }
  list $flops $loads
}

proc eco::centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
