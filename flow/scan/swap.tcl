# Scan flop swap

# Runs inside a procedure so that no name of the layout flow is touched
namespace eval scan_swap {}

proc scan_swap::run {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en_net [$block findNet scan_en]
  if {$scan_en_net eq "NULL"} {
    error "scan swap: the netlist has no scan_en net"
  }

  # Synchronizer flops stay plain, so that no chain passes through them
  set sync_patterns {u_core_reset.* u_axi_reset.* *.u_sync.*}

  # Replace each plain flop by its scan twin under the same name. The two masters have different
  # pins, so swapMaster can't do it: the flop is rebuilt and its D, CLK and QN nets reconnected.
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set sync 0
    foreach pattern $sync_patterns {
      if {[string match $pattern [$inst getName]]} { set sync 1 }
    }
    if {$sync || ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
      if {[string match DFF* $master]} { incr kept }
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan swap: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en_net
    incr swapped
  }

  puts "scan swap: $swapped flops replaced by scan flops, $kept other flops kept"
  if {$swapped == 0} {
    error "scan swap: no plain flop found"
  }
}

scan_swap::run
