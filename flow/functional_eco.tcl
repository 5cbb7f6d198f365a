# Functional ECO on the final database

source flow/open.tcl
source flow/advance.tcl
source flow/antennas.tcl
source flow/route_retry.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set new_netlist $eco_dir/synth.v
set cell_limit 150
# The revision keeps its own cells and takes no spare
set eco_prefix functional_eco
set patch_options [list --exclude "spare_*"]
source flow/eco_start.tcl

# Apply the patch
# New flip-flops take the scan twin of the synthesized cell, as the scan stage gives every flip-flop.
set handle [open $patch_file]
set lines [split [read $handle] "\n"]
close $handle
set added_cells {}
set new_flops {}
set released {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell - flop {
      lassign $words kind name master_name x y
      if {$kind eq "flop"} {
        set master_name [regsub {__(e?df)} $master_name {__s\1}]
        lappend new_flops $name
      }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name for $name" }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend added_cells $inst
    }
    release {
      lappend released [release_driver {*}[lrange $words 1 3]]
    }
    base - net {
      lassign $words kind name pin net_name
      if {$kind eq "net" && [$block findNet $net_name] eq "NULL"} { odb::dbNet_create $block $net_name }
      attach [[$block findInst $name] findITerm $pin] [net_named $net_name]
    }
    reconnect {
      lassign $words kind name pin net_kind net_name
      if {$net_kind eq "net" && [$block findNet $net_name] eq "NULL"} { odb::dbNet_create $block $net_name }
      attach [[$block findInst $name] findITerm $pin] [net_named $net_name]
    }
    clock {
      lassign $words kind name pin port
      dict set clock_ports $name $port
    }
    default { error "unknown patch line: $line" }
  }
}
stage "[llength $added_cells] cells added from the patch, [llength $new_flops] of them flip-flops, [llength $released] drivers released"

# Sweep the gates that now drive nothing
# Antenna diodes are no load, and go with their net.
proc real_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} continue
    incr count
  }
  return $count
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(s?e?df|s?dlclkp|dlx|conb|tap|fill|decap|diode)} [$master getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [real_loads $net] > 0} { return 0 }
  }
  return [expr {$outputs > 0}]
}
set swept {}
set pending [lmap inst $released { $inst getName }]
while {[llength $pending]} {
  set inst [$block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL" || ![sweepable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    $iterm disconnect
    if {![$iterm isOutputSignal]} {
      lappend inputs $net
      continue
    }
    foreach diode [$net getITerms] {
      lappend swept [[$diode getInst] getName]
      odb::dbInst_destroy [$diode getInst]
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend pending [[$driver getInst] getName] }
  }
}
stage "[llength $swept] dead cells swept"

# Take the base wires from their extraction, and load each new net by its pin box
read_new_wires
load_new_nets
advance_slack "patched, new wires loaded by length"

# Move a cell to the middle of the given pins, where that is over 2 um away
proc move_between {inst pins} {
  if {[llength $pins] == 0} { return 0 }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) <= 2000} { return 0 }
  $inst setLocation $x $y
  return 1
}

# Move the new gates of each endpoint's worst advance path between the cells that they connect there
# The patch places a gate at the middle of all its connections, so a gate on the path can sit far
# from its path neighbours: in the second routed trial the last gate sat 49 um below both.
proc place_on_path {} {
  set moved 0
  foreach path [find_timing_paths -to [advance_pins] -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      if {[$db_pin isOutputSignal] && $previous ne "" && [lsearch -exact $::added_cells $inst] >= 0} {
        set others [list $previous]
        foreach iterm [[$db_pin getNet] getITerms] {
          if {[$iterm getInst] ne $inst} { lappend others $iterm }
        }
        incr moved [move_between $inst $others]
      }
      if {[$db_pin isOutputSignal]} {
        set previous $db_pin
      }
    }
  }
  return $moved
}

# Move each new gate to the middle of the loads of its output and the nearest pin of each input net
# The patch places a gate by the middle of whole base nets, which can lie far from the pins that it uses.
proc place_between_pins {} {
  set moved 0
  foreach inst $::added_cells {
    if {[lsearch -exact $::new_flops [$inst getName]] >= 0} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others {}
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} { lappend others $load }
        }
      } else {
        lassign [$inst getLocation] here_x here_y
        set nearest ""
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [$other getAvgXY] found x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $other $distance] }
        }
        if {$nearest ne ""} { set others [list [lindex $nearest 0]] }
      }
      lappend pins {*}$others
    }
    incr moved [move_between $inst $pins]
  }
  return $moved
}
for {set round 1} {$round <= 4} {incr round} {
  set moved [place_between_pins]
  load_new_nets
  advance_slack "pin placement $round, $moved gates moved"
  if {$moved == 0} break
}
for {set round 1} {$round <= 4} {incr round} {
  set moved [place_on_path]
  load_new_nets
  advance_slack "path placement $round, $moved gates moved"
  if {$moved == 0} break
}

# Upsize the patch's gates on the advance decision path
# Each round takes the single size step that gains most, until the slack reaches sizing_target.
# The target leaves room for the rerouted base nets, which the length loads leave out: in the first
# trial they took another 0.27 ns from the routed slack.
set sizing_target 0.5
proc advance_path_cells {} {
  set path [find_timing_paths -to [advance_pins] -path_delay max -corner slow]
  set cells {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {[lsearch -exact $::added_cells $inst] >= 0 && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  return $cells
}
proc larger_masters {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> other] && $other > $size && [llength [get_lib_cells -quiet */[$candidate getName]]]} {
        lappend found [list $other [$candidate getName]]
      }
    }
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}
for {set round 1} {$round <= 20} {incr round} {
  set best ""
  set best_slack [advance_worst_slack]
  if {$best_slack >= $sizing_target} break
  foreach inst [advance_path_cells] {
    set original [[$inst getMaster] getName]
    foreach master [larger_masters $original] {
      replace_cell [$inst getName] $master
      set slack [advance_worst_slack]
      if {$slack > $best_slack + 0.001} { lassign [list [list $inst $master] $slack] best best_slack }
      replace_cell [$inst getName] $original
    }
  }
  if {$best eq ""} break
  lassign $best inst master
  stage [format "sizing %d: %s from %s to %s, slack %.3f ns" $round [$inst getName] [[$inst getMaster] getName] $master $best_slack]
  replace_cell [$inst getName] $master
}
advance_slack "patched and sized"

# Give the new loads of a base net a buffer of their own beside the net's driver
# The third routed trial left seven base nets over the slew limit with the patch's loads on them,
# where the estimate, which has only the base net's old wires, read them under it. A net gets the
# buffer when its slew is over the limit or its new loads lie over 20 um in all from its own pins.
# A buffer goes only where the driver has a nanosecond to spare, since the new loads see its delay.
set slew_limit [expr {0.5 * (1.0 - $slew_margin / 100.0)}]
set detour_limit 20.0
set slew_buffer sky130_fd_sc_hd__buf_4
set buffers 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $added_cells [$driver getInst]] >= 0} continue
  set loads {}
  set own {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $added_cells [$iterm getInst]] < 0} {
      lappend own $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set detour [detour $loads $own]
  set slew [net_slew $net]
  if {$slew <= $slew_limit && $detour <= $detour_limit} continue
  set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set slack [get_property $driver_pin slack_max]
  if {$slack < 1.0} {
    stage [format "slew: %s at %.3f ns and %.0f um from its own pins keeps its loads, with %.3f ns of slack" $name $slew $detour $slack]
    continue
  }
  incr buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slew_buffer] functional_eco_buffer_$buffers]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block functional_eco_net_buffer_$buffers]
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm X] $buffered_net
  foreach iterm $loads { attach $iterm $buffered_net }
  lappend added_cells $buffer
  load_new_nets
  stage [format "slew: %s at %.3f ns, its %d new loads moved behind %s, now %.3f ns" $name $slew [llength $loads] \
    [$buffer getName] [net_slew $net]]
}

# Upsize the patch's cells, new flip-flops too, whose output slew at the slow corner is over 0.3 ns
# In the first routed trial an o21ai_0 drove a new flip-flop 90 um away, through ten antenna diodes,
# at 1.35 ns. In the third the routed slews of new drivers came out up to 0.16 ns over this estimate,
# so the limit lies below the repair stages' own.
set new_slew_limit 0.3
proc upsize_for_slew {} {
  global added_cells new_slew_limit
  set resized 0
  foreach inst $added_cells {
    set resized [expr {[upsize_cell_for_slew $inst] || $resized}]
  }
  return $resized
}
proc upsize_cell_for_slew {inst} {
  global new_slew_limit
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  if {[llength $outputs] == 0} { return 0 }
  set unsized [[$inst getMaster] getName]
  foreach master [larger_masters $unsized] {
    if {[tcl::mathfunc::max {*}[lmap net $outputs { net_slew $net }]] <= $new_slew_limit} break
    replace_cell [$inst getName] $master
  }
  if {[[$inst getMaster] getName] eq $unsized} { return 0 }
  stage [format "slew: %s from %s to %s, %.3f ns" [$inst getName] $unsized [[$inst getMaster] getName] \
    [tcl::mathfunc::max {*}[lmap net $outputs { net_slew $net }]]]
  return 1
}
upsize_for_slew
advance_slack "patched and sized for slew"

# Free the fill around each new cell
# Only fill within reach of a new cell goes, so that the rest of the fill stays as it was.
# A flip-flop needs a gap of some 20 um, which a dense region may not have within a few sites.
set reach_x [expr {round(25.0 * $dbu)}]
set reach_y [expr {round(4.5 * $row_height * $dbu)}]
set boxes {}
foreach cell $added_cells {
  lassign [$cell getLocation] x y
  lappend boxes [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + [[$cell getMaster] getWidth] + $reach_x}] [expr {$y + $reach_y}]]
}
set low_x [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
set low_y [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set high_x [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
set high_y [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
set freed 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y || ![regexp {__fill_} [[$inst getMaster] getName]]} continue
  foreach box $boxes {
    lassign $box box_low_x box_low_y box_high_x box_high_y
    if {$x < $box_high_x && $x + [[$inst getMaster] getWidth] > $box_low_x && $y > $box_low_y && $y < $box_high_y} {
      odb::dbInst_destroy $inst
      incr freed
      break
    }
  }
}
stage "$freed fill cells removed next to the new cells"

# Lock every placed cell but those given, for a placer run that may move only those
proc lock_placed {free} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $free $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

# Legalize the new cells alone
set held [lock_placed $added_cells]
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $added_cells {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# Find the free-running leaves of each clock
# A leaf is a clock tree cell whose output drives register clock pins: a clock_leaf, ring_clock_leaf
# or twin buffer of the tree stage and the timing ECO, or a tree buffer that drives registers itself.
# Clock gates and their copies are no free-running leaf, and neither are the SRAM leaves, which drive
# no register.
set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0 || ![regexp {__(clk)?(buf|dlybuf\w*)_\d+$} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks == 0} continue
  set source [clock_port $net]
  if {[llength $source] == 0 || [lindex $source 1] % 2} continue
  lappend leaves [list $inst $net [lindex $source 0] $sinks]
}
foreach port [lsort -unique [lmap leaf $leaves { lindex $leaf 2 }]] {
  stage "[llength [lsearch -all -index 2 $leaves $port]] free-running leaves of $port"
}

# Hang each new flip-flop on the nearest leaf of its clock, by the distance to the leaf cell
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set flop_leaf {}
foreach name $new_flops {
  set inst [$block findInst $name]
  set port [dict get $clock_ports $name]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver net leaf_port sinks
    if {$leaf_port ne $port} continue
    set here [distance $inst $driver]
    if {$best eq "" || $here < [lindex $best 2]} { set best [list $driver $net $here $sinks] }
  }
  if {$best eq ""} { error "no free-running leaf of $port for $name" }
  lassign $best driver net here sinks
  attach [$inst findITerm CLK] $net
  dict set flop_leaf $name $net
  stage [format "%s on leaf %s (%s, %d registers before) of %s, %.1f um away" $name [$driver getName] \
    [[$driver getMaster] getName] $sinks $port [expr {$here / double($dbu)}]]
}

# Read the scan chains of the base
set chains {}
set handle [open $build_dir/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain name]} { error "unparsed chain line: $line" }
  dict lappend chains $chain $name
}
close $handle
stage "[dict size $chains] scan chains read"

# Whether a cell is a buffer or delay cell that leads, through others, to the scan input of the named flip-flop
proc buffers_to_scan_input {inst name} {
  if {![regexp {__(clk)?(buf|dlygate\w*|dlybuf\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[$load getName] eq $name && [[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    if {[buffers_to_scan_input $load $name]} { return 1 }
  }
  return 0
}

# Stitch each new flip-flop after the nearest flip-flop of a chain on its own leaf
# On the same leaf the shift path has no clock skew to add to its hold time.
foreach name $new_flops {
  set inst [$block findInst $name]
  set leaf [dict get $flop_leaf $name]
  set best ""
  dict for {chain members} $chains {
    foreach member $members {
      set other [$block findInst $member]
      if {$other eq "NULL"} { error "chain $chain lists $member, which the database lacks" }
      if {[[$other findITerm CLK] getNet] ne $leaf} continue
      set here [distance $inst $other]
      if {$best eq "" || $here < [lindex $best 2]} { set best [list $chain $member $here] }
    }
  }
  if {$best eq ""} { error "no chain flip-flop on the leaf of $name" }
  lassign $best chain member
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $member]
  set previous [$block findInst $member]
  set previous_q [[$previous findITerm Q] getNet]
  set own_q [[$inst findITerm Q] getNet]
  if {$own_q eq "NULL"} {
    set own_q [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm Q] connect $own_q
  }

  # Move the next scan input, or the scan output buffer, from the previous flip-flop to the new one
  # A link can pass a hold buffer or delay cell, which then follows the new flip-flop.
  set moved 0
  foreach iterm [$previous_q getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set next_name [lindex $members [expr {$position + 1}]]
    if {($pin eq "SCD" && [$load getName] eq $next_name) || ($next_name ne "" && [buffers_to_scan_input $load $next_name])
        || ($next_name eq "" && [regexp {__buf_} [[$load getMaster] getName]] && [llength [[[$load findITerm X] getNet] getBTerms]])} {
      attach $iterm $own_q
      incr moved
    }
  }
  if {$moved != 1} { error "found $moved scan links after $member" }
  attach [$inst findITerm SCD] $previous_q
  attach [$inst findITerm SCE] [[$previous findITerm SCE] getNet]
  dict set chains $chain [linsert $members [expr {$position + 1}] $name]
  stage [format "%s into chain %d after %s, at position %d of %d" $name $chain $member [expr {$position + 1}] [llength [dict get $chains $chain]]]
}

# Write the chain list of the ECO
set handle [open $eco_dir/scan_chains.txt w]
puts $handle "# Scan chains of lfr_engine with the functional ECO, written by flow/functional_eco.tcl: chain, position from scan_in, instance"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $handle "$chain $position $member"
    incr position
  }
}
close $handle
stage "chain list written to $eco_dir/scan_chains.txt"
global_connect
check_cell_limit [count_changes [eco_report functional_eco_placed_cells.txt]]

load_new_nets
advance_slack "placed, new wires loaded by length"

# Upsize again for the scan links and the legal places, and legalize what grew
if {[upsize_for_slew]} {
  set held [lock_placed $added_cells]
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  load_new_nets
  advance_slack "sized again for slew"
}

# Remove the fill beside the loads of the given nets, where their antenna diodes can go
proc free_fill_near {net_names} {
  set block [ord::get_db_block]
  set reach [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
  }
  set rows {}
  foreach inst [$block getInsts] {
    if {![regexp {__fill_} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
  set freed 0
  foreach area $boxes {
    lassign $area low_x low_y high_x high_y
    if {![dict exists $rows $low_y]} continue
    set kept {}
    foreach entry [dict get $rows $low_y] {
      lassign $entry inst fill_low fill_high
      if {$fill_high > $low_x && $fill_low < $high_x} {
        odb::dbInst_destroy $inst
        incr freed
      } else {
        lappend kept $entry
      }
    }
    dict set rows $low_y $kept
  }
  return $freed
}

# Add antenna diodes to the given nets, with every other cell held in place
# repair_antennas checks every net, and only the given nets have free sites beside their loads. With
# the flow's margin of 30% it also finds base nets that passed without one, whose diodes then find
# no site (DPL-0036 in the third routed trial), so it checks at the rule itself. It checks an
# unrouted net on wires that it builds from the net's global route, and leaves those wires in place
# once the rest of the design is routed: they are taken off again, so that the detailed router
# routes the net.
proc repair_antennas_of {net_names} {
  global diode_cell
  set block [ord::get_db_block]
  set freed [free_fill_near $net_names]
  set held [lock_placed {}]
  repair_antennas $diode_cell -iterations 1 -ratio_margin 0
  foreach inst $held { $inst setPlacementStatus PLACED }
  set cleared 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  stage "$freed fill cells freed for diodes, $cleared global route wires taken off"
}

# Route the changed nets again
take_touched_wires
global_route -end_incremental

# Repair antennas on the global routes, so that one detailed route serves
repair_antennas_of [dict keys $touched]
route_detail [eco_report functional_eco_drc.rpt]

# Repair what the detailed routes still break, with another detailed route
# The nets to repair are the ones that the round's check reports.
proc repair_reported_antennas {report} {
  set handle [open $report]
  set violating [regsub -all {Net: } [join [regexp -all -inline -line {^Net: \S+} [read $handle]]] {}]
  close $handle
  repair_antennas_of $violating
}
antenna_rounds 4 [eco_report functional_eco_antennas_%d.txt] repair_reported_antennas \
  {route_detail [eco_report functional_eco_drc.rpt]}

# Fill the freed sites again
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [eco_report functional_eco_check_placement.txt]
check_supply_pins
check_cell_limit [count_changes [eco_report functional_eco_cells.txt]]

# Write the routed database, which the timing ECO of the base flow then judges on its extracted
# wires (flow/eco.tcl): judged on the base's old wires, the changed base nets left 26 pins over the
# slew limit in trial 4 (runs/eco-trial-2 to 5).
write_db $eco_dir/route.odb
stage "saved $eco_dir/route.odb"
