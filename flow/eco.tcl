# Timing ECO on the routed database
# It also finishes the functional ECO of the ECO revision, on that revision's routed database.

source flow/open.tcl
source flow/groups.tcl
source flow/antennas.tcl
source flow/route_retry.tcl
load_stage route
set block [ord::get_db_block]
set ::clock_tree_built 1
apply_dont_use
set_parasitics

# Parasitics of the routed wires, extracted for each corner in a session of their own, then the constraints
read_extracted_timing route
slack_line "routed"

# Cells held in size and place: with FROZEN_ODB, every cell of that database
# The ECO revision's pass gives the base's final database, whose placement its sign-off keeps: in
# run eco-trial-6, 13 base cells that this step upsized were moved by legalization, a flip-flop
# among them by 25 um. Only the ECO's own cells are then resized, and the rest get repeaters; a
# net of the base that the ECO did not touch is left as the base's timing ECO judged it. Setup
# repair, which resizes and moves any cell on a path, is left out; hold repair only adds buffers.
set frozen_cells {}
if {[info exists ::env(FROZEN_ODB)]} {
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $::env(FROZEN_ODB)
  foreach inst [[[$frozen_db getChip] getBlock] getInsts] { dict set frozen_cells [$inst getName] 1 }
  odb::dbDatabase_destroy $frozen_db
  stage "[dict size $frozen_cells] cells of $::env(FROZEN_ODB) held in size and place"
}
proc frozen {inst} { dict exists $::frozen_cells [$inst getName] }
# A net whose every pin is on a held cell is the base's own, and is left as the base judged it
proc untouched {net} {
  if {[dict size $::frozen_cells] == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![frozen [$iterm getInst]]} { return 0 }
  }
  return 1
}

# Pins over the slew limit at a corner, with the extracted wires: a list of pin names and slews
proc slew_violators {corner} {
  set file [report_file eco_slew_$corner.txt]
  report_check_types -max_slew -violators -corner $corner > $file
  set handle [open $file]
  set found {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} { lappend found $name $slew }
  }
  close $handle
  return $found
}

# The master of the same function with at least factor times the drive, else the strongest
# A clock buffer that drives data is replaced by a data buffer.
proc stronger_master {master factor} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+?)_(\d+)$} $master -> family size]} { return "" }
  if {[regexp {__(dlygate|clkdlybuf|diode|s?dlclkp|fill|tap|conb|clkinv)} $family]} { return "" }
  if {[string match *__clkbuf $family]} { set family [string map {__clkbuf __buf} $family] }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> candidate_size]} { lappend sizes $candidate_size }
    }
  }
  set sizes [lsort -integer -unique $sizes]
  foreach candidate_size $sizes {
    if {$candidate_size > $size && $candidate_size >= $size * $factor} { return ${family}_$candidate_size }
  }
  set largest [lindex $sizes end]
  if {$largest ne "" && ($largest > $size || "${family}_$size" ne $master)} { return ${family}_$largest }
  return ""
}

# Upsize the drivers of data nets that the extracted wires put over the slew limit
# The nets keep their extracted wires, so each round is judged on them. repair_design in this session
# has no estimate for a net (EST-0027): in run release-2 it judged 237 pins over where extraction found
# 41, and drove two new 340 um nets with clkbuf_1 cells, which with their antenna diodes reached
# 1.34 ns. Drivers are sized for slew_target, which leaves room for diodes added afterwards; a
# driver already within it is left for a repeater.
set slew_target 0.35
set eco_slew_limit 0.45
proc upsize_slew_drivers {rounds} {
  global slew_target
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach {name slew} [slew_violators slow] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [untouched $net]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [frozen $inst]} continue
      # A driver whose own output is within the target is not what is slow: the wire is, and a
      # repeater follows. In run release-8 a buf_12 at 0.337 ns drove a tile bank's din0[2] at
      # 0.460 ns; upsized, moved and routed again, the pin read 0.563 ns.
      set output [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
      if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) < $slew_target} continue
      if {![dict exists $drivers $inst] || $slew > [dict get $drivers $inst]} { dict set drivers $inst $slew }
    }
    set resized 0
    dict for {inst slew} $drivers {
      set master [stronger_master [[$inst getMaster] getName] [expr {$slew / $slew_target}]]
      if {$master eq ""} continue
      replace_cell [$inst getName] $master
      incr resized
    }
    stage [format "slew round %d: %d drivers over the limit, %d upsized" $round [dict size $drivers] $resized]
    if {$resized == 0} break
  }
}

# Split the nets whose wire alone takes a load over the slew limit
# In run release-7 a buf_16 drove the loader's write bus 710 um to a tile bank's din0 at 0.267 ns of
# output slew, and the pin read 0.515 ns. Where the strongest driver is not enough, a repeater halfway
# to the loads that miss drives them and every other load nearer to it than to the driver.
set repeater_cell sky130_fd_sc_hd__buf_8
proc repeat_slew_nets {} {
  global repeater_cell
  set misses {}
  foreach {name slew} [slew_violators slow] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [untouched $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    dict lappend misses $net $iterm
  }
  set count 0
  set index 0
  dict for {net far} $misses {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set far_x [expr {[tcl::mathop::+ {*}[lmap iterm $far { lindex [$iterm getAvgXY] 1 }]] / [llength $far]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap iterm $far { lindex [$iterm getAvgXY] 2 }]] / [llength $far]}]
    set x [expr {round(($driver_x + $far_x) / 2.0)}]
    set y [expr {round(($driver_y + $far_y) / 2.0)}]
    # A held driver, which cannot grow, gets a buf_2 beside it for every load, the buffer with the
    # least input capacitance (1.7 fF at ss_100C_1v60, buf_8 6.9 fF); the next round sizes it for
    # its loads. With base cells held, an o31ai_1 read 0.736 ns at its output with a buf_8 halfway
    # and its near loads, and 0.708 ns with the buf_8 beside it alone.
    set held [frozen [[$net getFirstOutput] getInst]]
    set master $repeater_cell
    if {$held} {
      set x $driver_x
      set y $driver_y
      set master sky130_fd_sc_hd__buf_2
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      if {$held || [lsearch -exact $far $iterm] >= 0
          || abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} { lappend loads $iterm }
    }
    # A database that already holds repeaters (the ECO revision's) keeps their names
    while {[[ord::get_db_block] findInst slew_repeater_[incr index]] ne "NULL"} {}
    incr count
    set repeater_net [new_buffer slew_repeater_$index [[ord::get_db] findMaster $master] $net $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    stage [format "slew repeater %d on %s at (%.1f %.1f) for %d of its loads" $index [$net getName] \
      [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}] [llength $loads]]
  }
  return $count
}

# Repair only what misses, with the routed cells held in place
set setup_margin_eco 0.02
set hold_margin_eco 0.05
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
stage "routed: $slew_misses slew and $capacitance_misses capacitance misses"
if {[sta::worst_slack -max] < $setup_margin_eco || [sta::worst_slack -min] < $hold_margin_eco
    || $slew_misses > 0 || $capacitance_misses > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental

  # Clock buffers stay off data nets
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]
  # Judge slews 0.05 ns inside sign-off's limit, which leaves room for the diodes that antenna
  # repair adds after this step
  set_max_transition $eco_slew_limit [current_design]
  upsize_slew_drivers 3
  if {[repeat_slew_nets]} { upsize_slew_drivers 1 }
  if {[dict size $frozen_cells] == 0} {
    repair_timing -setup -setup_margin $setup_margin_eco -repair_tns 100
  }
  repair_timing -hold -hold_margin $hold_margin_eco -setup_margin $setup_margin_eco

  global_connect

  # Legalize the new and resized cells alone
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  # Take the wires off every net of a new, resized or moved cell
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  stage "[dict size $changed] nets to route again"
  global_connect
  global_route -end_incremental
  route_detail [report_file eco_drc.rpt]

  # Rerouted nets can break the antenna rule again
  # In run release-9 the second of two checks found 2 nets, whose repair was routed and not checked.
  antenna_rounds 4 [report_file eco_antennas_%d.txt] repair_every_antenna \
    {route_detail [report_file eco_drc.rpt]}

  # Fill the rows again
  filler_placement $fill_cells
  global_connect
  slack_line "after the ECO, with the new nets estimated"
}
check_placement -verbose -report_file_name [report_file final_check_placement.txt]
check_supply_pins

# Write the database and the DEF
save_stage final
write_def $build_dir/final.def
stage "saved final.def"
