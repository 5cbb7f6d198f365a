# Antenna repair rounds

# Check the antenna rule, and while nets break it repair and route again, for at most checks checks
# A repair is always followed by a check, and the stage fails when the last check still finds nets.
# report is a format with %d for the round, and repair is called with that round's report.
proc antenna_rounds {checks report repair route} {
  if {$checks < 1} { error "antenna rounds need at least one check, got $checks" }
  for {set round 1} {$round <= $checks} {incr round} {
    set file [format $report $round]
    set antennas [check_antennas -report_file $file]
    stage "antenna check $round of $checks: $antennas nets break the rule"
    if {$antennas == 0} { return 0 }
    if {$round == $checks} break
    uplevel 1 [list {*}$repair $file]
    uplevel 1 $route
  }
  error "$antennas nets still break the antenna rule after $checks checks, see $file"
}

# Add diodes on every net that breaks the rule by the flow's margin of 30%
proc repair_every_antenna {report} {
  global diode_cell
  repair_antennas $diode_cell -iterations 1 -ratio_margin 30
}
