# primdist-compact port delays

# The values set so far are kept when the file is sourced again, so that a
# later call still finds what the constraints gave.
namespace eval port_timing {
  variable paths 10
  if {![info exists ::port_timing::applied]} {
    variable applied {}
  }
}

# Read back the port delays that count from a reference pin, as the timer holds them
proc referenced_port_delays {} {
  close [file tempfile path port_delays.sdc]
  write_sdc -no_timestamp -digits 6 $path
  set text [read_text $path]
  file delete $path
  set delays {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*) \[get_ports \{([^\}]*)\}\]$} $line -> kind value options ports]
        || ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]
        || ![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $options -> reference]} {
      error "can't read the port delay: $line"
    }
    regsub -all {\[get_[a-z]+ \{[^\}]*\}\]} $options {} flags
    if {"-clock_fall" in $flags} {
      error "port delays from a falling clock edge are not aligned: $line"
    }
    set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
      foreach port $ports {
        lappend delays [dict create kind $kind value $value clock $clock reference $reference \
          side [string range $side 1 end] edges $edges port $port]
      }
    }
  }
  return $delays
}

# Names of the loaded corners, which some builds return as objects
proc corner_names {} {
  lmap scene [sta::scenes] {expr {[regexp {^_[0-9a-f]+_p_} $scene] ? [$scene name] : $scene}}
}

# Early and late rising arrival of a clock at a register's clock pin
proc clock_pin_window {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin at $corner"
  }
  return [list $early $late]
}

# How much worse each output's worst path reads here than in sign-off
# The flow's timer counts an output from the reference register's early
# arrival for setup and its late one for hold, and credits the tree that
# the launching register shares with the reference. Sign-off counts it from
# the late arrival for setup and the early one for hold, with no credit. A
# path therefore reads worse here by the correction that has no credit
# (full) less its credit. Paths beyond the last one found are given the
# least correction, that of a path credited with the whole spread.
proc output_moves {ports side corner corrections} {
  if {[catch {sta::find_timing_paths -to [get_ports $ports] -path_delay $side -scene $corner \
        -group_path_count 10000000 -endpoint_path_count $::port_timing::paths -unique_paths_to_endpoint} ends]} {
    return {}
  }
  set found {}
  foreach end $ends {
    set port [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    set credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
    lassign [dict get $corrections $port] full
    dict lappend found $port [list $slack [expr {$slack + $full - $credit}]]
  }
  set moves {}
  dict for {port paths} $found {
    set slacks [lmap path $paths {lindex $path 0}]
    set worst [tcl::mathfunc::min {*}$slacks]
    set aligned [tcl::mathfunc::min {*}[lmap path $paths {lindex $path 1}]]
    if {[llength $paths] >= $::port_timing::paths} {
      set least [lindex [dict get $corrections $port] 1]
      set aligned [expr {min($aligned, [tcl::mathfunc::max {*}$slacks] + $least)}]
    }
    dict set moves $port [expr {$aligned - $worst}]
  }
  return $moves
}

# Time the ports against the reference register as sign-off does
# Each output delay moves by what its worst path reads worse than in
# sign-off: the -max value by that at the setup corner, and the -min value
# by the least over the corners, so that no corner reads hold better than
# sign-off. Setup at the other corners reads better by the difference of
# the spreads. Sign-off takes an input from the same sides of the register
# as the flow, so inputs move only by the register's offset from the mean
# arrival, which sign-off's register, picked at each corner on its own,
# does not have. Each call starts again from the values that the
# constraints gave, and sense -1 moves them the other way.
proc align_port_delays {setup_corner {sense 1}} {
  variable ::port_timing::applied
  set delays [referenced_port_delays]
  if {![llength $delays]} {
    stage_log "port delays: none counts from a reference pin, so none is aligned"
    return
  }
  set corners [corner_names]
  if {[llength $corners] == 1} {
    set setup_corner [lindex $corners 0]
  } elseif {$setup_corner ni $corners} {
    error "port delays: no setup corner $setup_corner among $corners"
  }

  # Measure each reference register at every corner
  set references {}
  set clocks {}
  foreach delay $delays {
    dict set references [dict get $delay kind] [dict get $delay port] [dict get $delay reference]
    dict set clocks [dict get $delay reference] [dict get $delay clock]
  }
  set windows {}
  dict for {reference clock} $clocks {
    set words {}
    foreach corner $corners {
      lassign [clock_pin_window $reference $clock $corner] early late
      set offset [expr {($early + $late) / 2 - [mean_clock_arrival $clock $corner]}]
      dict set windows $corner $reference [list [expr {$late - $early}] $offset]
      lappend words [format "%s %.1f to %.1f ps (%+.1f ps from the mean)" $corner $early $late $offset]
    }
    stage_log "port delays: $reference ($clock) arrives [join $words {, }]"
  }

  # Find each output's move from its paths
  set moves {}
  if {[dict exists $references output]} {
    set outputs [dict get $references output]
    foreach corner $corners {
      foreach side {max min} {
        if {$side eq "max" && $corner ne $setup_corner} {
          continue
        }
        set corrections [dict map {port reference} $outputs {
          lassign [dict get $windows $corner $reference] spread offset
          set offset [expr {$side eq "max" ? -$offset : $offset}]
          list [expr {$spread + $offset}] $offset
        }]
        dict for {port move} [output_moves [dict keys $outputs] $side $corner $corrections] {
          if {[dict exists $moves output $port $side]} {
            set move [expr {min($move, [dict get $moves output $port $side])}]
          }
          dict set moves output $port $side $move
        }
      }
    }
  }

  # Find each input's move from its register's offset
  if {[dict exists $references input]} {
    dict for {port reference} [dict get $references input] {
      set offsets [lmap corner $corners {lindex [dict get $windows $corner $reference] 1}]
      dict set moves input $port max [lindex [dict get $windows $setup_corner $reference] 1]
      dict set moves input $port min [expr {-[tcl::mathfunc::max {*}$offsets]}]
    }
  }

  # Set every referenced port delay again from its value in the constraints
  # Each keeps its clock, edge and reference pin, so the timer updates it in
  # place. OpenSTA can't move an input delay with a reference pin to another
  # clock or unset it, and /opt/signoff/sdc.tcl refuses both.
  set groups {}
  set ranges {}
  foreach delay $delays {
    set kind [dict get $delay kind]
    set port [dict get $delay port]
    set side [dict get $delay side]
    set key [list $kind $port [dict get $delay clock] $side [dict get $delay edges]]
    set given [dict get $delay value]
    if {[dict exists $applied $key] && abs([lindex [dict get $applied $key] 0] - $given) < 1e-3} {
      set given [lindex [dict get $applied $key] 1]
    }
    set move 0.0
    if {[dict exists $moves $kind $port $side]} {
      set move [expr {$sense * [dict get $moves $kind $port $side]}]
    }
    set aligned [expr {$side eq "max" ? $given - $move : $given + $move}]
    dict set applied $key [list $aligned $given]
    dict lappend groups [list $kind [dict get $delay clock] [dict get $delay reference] $side \
      [dict get $delay edges] [format %.6f $aligned]] $port
    dict lappend ranges [list $kind [dict get $delay reference] $side] $move
  }
  dict for {settings ports} $groups {
    lassign $settings kind clock reference side edges value
    set_${kind}_delay $value -clock [get_clocks $clock] -reference_pin [get_pins $reference] -$side {*}$edges \
      [get_ports $ports]
  }
  dict for {settings values} $ranges {
    lassign $settings kind reference side
    stage_log [format "port delays: %d %s -%s values on %s eased by %.1f to %.1f ps" [llength $values] $kind $side \
      $reference [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
