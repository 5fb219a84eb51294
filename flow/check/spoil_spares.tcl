# Faulty spares for the spare check

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../primdist/setup.tcl
source $script_dir/../lib/layout.tcl

set faults_file $::env(PNR_SPOILED_FAULTS)
set planted {}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [require_file $::env(PNR_DEF) "layout"]

set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used [split [string trim [read_text [require_file $::env(SPARES_USED) "used spare list"]]]]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "spoil: no instance $name"
  }
  return $inst
}

# Pick a spare of a kind that the metal change has left unused, from an island on
proc pick_spare {kind island} {
  for {set index $island} {$index < $island + 32} {incr index} {
    set name [format "spare_%02d_%s" [expr {$index % 32}] $kind]
    if {$name ni $::used && [[block] findInst $name] ne "NULL"} {
      return $name
    }
  }
  error "spoil: no unused spare $kind"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "spoil: [$inst getName] has no output"
}

proc plant {kind name text} {
  lappend ::planted "$kind $name"
  puts "spoil: $name $text"
}

# Move a spare gate three sites to the right
# A firm instance must be released before it can move.
set name [pick_spare nor2_1 2]
set inst [find_inst $name]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 3 * [dbu $site_width]}] $y
$inst setPlacementStatus $status
plant moved $name "moved by 3 sites"

# Drive the nearest logic input from a spare inverter
# The input leaves its own net first, so that the net keeps one driver.
set name [pick_spare inv_0 11]
set spare [find_inst $name]
lassign [$spare getLocation] spare_x spare_y
set best ""
set best_distance 1e18
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [string match *u_revision* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance >= $best_distance} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT" && $net ne "NULL" &&
        ![$net isSpecial] && ![string match *tie* [$net getName]]} {
      set best $iterm
      set best_distance $distance
      break
    }
  }
}
if {$best eq ""} {
  error "spoil: no logic input near $name"
}
$best disconnect
set output [output_pin $spare]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create [block] ${name}_spoiled]
  $output connect $net
}
$best connect $net
plant output_load $name "drives [[$best getInst] getName]/[[$best getMTerm] getName]"

# Take a spare flop out of its chain
# Every reader of its QN moves to the net on its SI, so that the chain
# still runs from scan_in to scan_out without it.
set name [pick_spare flop_0 20]
set flop [find_inst $name]
set qn [$flop findITerm QN]
set qn_net [$qn getNet]
set si_net [[$flop findITerm SI] getNet]
if {$qn_net eq "NULL" || $si_net eq "NULL"} {
  error "spoil: $name is not stitched"
}
foreach iterm [$qn_net getITerms] {
  if {$iterm ne $qn} {
    $iterm disconnect
    $iterm connect $si_net
  }
}
$qn disconnect
plant scan_out $name "left out of its chain"

# Feed a spare flop's SI through one inverter
# The chain then shifts the complement into it, which the check must catch
# while it passes buffers and inverter pairs that repair puts on the net.
set name [pick_spare flop_0 8]
set flop [find_inst $name]
set si [$flop findITerm SI]
set si_net [$si getNet]
if {$si_net eq "NULL"} {
  error "spoil: $name is not stitched"
}
set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster INVx1_ASAP7_75t_R] spoil_si_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create [block] spoil_si_inverted]
$si disconnect
[$inverter findITerm A] connect $si_net
[$inverter findITerm Y] connect $inverted
$si connect $inverted
plant scan_in $name "SI through one inverter"

# Read bit 0 of the revision from the other tie of its pair
set pair [lmap kind {high low} {find_inst "u_regs.u_revision.g_bit\[0\].u_$kind"}]
set loads {}
foreach tie $pair {
  set net [[output_pin $tie] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads]} {
    break
  }
}
if {![llength $loads]} {
  error "spoil: neither tie of revision bit 0 drives a load"
}
set other [lindex [lsearch -all -inline -not -exact $pair $tie] 0]
set output [output_pin $other]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create [block] revision_bit0_spoiled]
  $output connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
plant revision_value u_regs.u_revision "bit 0 read from [plain_name [$other getName]]"

write_def $::env(PNR_SPOILED_DEF)
set stream [open $faults_file w]
puts $stream [join $planted "\n"]
close $stream
puts "spoil: [llength $planted] faults listed in $faults_file"
