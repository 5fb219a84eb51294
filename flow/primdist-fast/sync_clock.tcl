# Clock tree steps shared by the clock tree, routing and ECO stages

proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

# Rising arrival at a clock pin, midway between early and late
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
