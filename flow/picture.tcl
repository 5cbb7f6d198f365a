# Layout data for the unit and clock tree pictures

source flow/open.tcl
load_stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($dbu)}] }
}
set handle [open $::env(PICTURE_DATA) w]

# Die and placement blockages
puts $handle "die [microns [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $handle "blockage [microns [$blockage getBBox]]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    puts $handle "pin [$bterm getName] [microns [$bpin getBBox]]"
  }
}

# Instances, and the places of the macros' signal pins
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    puts $handle "cell [$inst getName] [$master getName] [microns [$inst getBBox]]"
    incr cells
    continue
  }
  puts $handle "macro [$inst getName] [$master getName] [microns [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    puts $handle [format "macro_pin %s %s %.3f %.3f" [$inst getName] [[$iterm getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Signal nets, each terminal as o (drives) or i (loads), then instance and pin or port
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terms {}
  foreach bterm [$net getBTerms] {
    lappend terms [expr {[$bterm getIoType] eq "INPUT" ? "o" : "i"}]:port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    lappend terms [expr {[$iterm isOutputSignal] ? "o" : "i"}]:[[$iterm getInst] getName]:[[$iterm getMTerm] getName]
  }
  puts $handle "net [$net getName] [$net getSigType] [join $terms " "]"
  incr nets
}
close $handle
stage "$cells cells and $nets nets written to $::env(PICTURE_DATA)"
