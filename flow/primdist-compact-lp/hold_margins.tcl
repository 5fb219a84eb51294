# primdist-compact-lp hold margins by endpoint group

# Give each group its own hold margin
# Repair aims at the stage's margin everywhere. A group whose margin is
# above the base gets the difference as extra hold uncertainty on its
# capturing clock pins, which the repair then sees as slack taken away.
proc apply_hold_margins {} {
  set base $::endpoint_hold(base)
  set uncertainty [expr {$::endpoint_hold(uncertainty) + 0.0}]
  set counts {}
  foreach {group pattern margin} $::endpoint_hold(groups) {
    set extra [expr {$margin - $base}]
    if {$extra <= 0} {
      continue
    }
    set clock_pins {}
    foreach inst [[block] getInsts] {
      if {![regexp -- $pattern [plain_name [$inst getName]]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $::endpoint_hold(clock_pins) && [$iterm getNet] ne "NULL"} {
          lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {![llength $clock_pins]} {
      error "hold group $group matches no clock pin"
    }
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pins
    lappend counts "$group [llength $clock_pins] pins +[format %.1f $extra] ps"
  }
  stage_log "hold margins: base $base ps, [join $counts {, }]"
}
