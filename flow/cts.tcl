# Clock tree synthesis

source flow/open.tcl
source flow/port_registers.tcl
load_stage detail_place
read_constraints
apply_dont_use
set_parasitics
set block [ord::get_db_block]
estimate_parasitics -placement

# Clock pins of the SRAMs
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} { lappend pins [$inst findITerm $name] }
  }
  return $pins
}

# Take the SRAM clock pins on the clock port off the tree
# The tree builder gives macro sinks a tree of their own, which clocked them far ahead of the flip-flops.
# Each pin is hung on a leaf of the register tree once it is built.
set clock_port_net [[$block findBTerm clk] getNet]
set detached {}
foreach iterm [sram_clock_pins] {
  if {[$iterm getNet] ne $clock_port_net} continue
  $iterm disconnect
  lappend detached $iterm
}
stage "[llength $detached] SRAM clock pins on clk detached for the tree"

# Buffer each clock port next to its pin
# Without it the tree's root sits at the registers' centre, and the port's own driver pulls the
# clock across the bottom bank row (1.16 ns at a slew of 1.54 ns in the first trial).
set dbu [$block getDbUnitsPerMicron]
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pin_box [$port getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] ${clock}_root_buffer]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {[[$block getCoreArea] yMin] + round($row_height * $dbu)}]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${clock}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  stage [format "%s root %s at (%.2f %.2f)" $clock $clock_root_cell [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
}
global_connect

# Put each clock gate that drives an SRAM clock pin just outside the pin's edge
# The tree builder leaves a net with one sink alone, so a gate placed with its enable logic drove the
# pin over up to a millimetre (1.85 ns of slew at the slow corner in the first routed run).
proc outside_pin {iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set distances [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { return [list [expr {[$macro xMin] - 3 * $gap}] $y] }
    1 { return [list [expr {[$macro xMax] + $gap}] $y] }
    2 { return [list $x [expr {[$macro yMin] - 2 * $gap}]] }
    3 { return [list $x [expr {[$macro yMax] + $gap}]] }
  }
}
set moved 0
foreach iterm [sram_clock_pins] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__s?dlclkp_\d+$} [[[$driver getInst] getMaster] getName]]} continue
  set gate [$driver getInst]
  $gate setLocation {*}[outside_pin $iterm]
  incr moved
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
stage "$moved SRAM clock gates moved next to their pins"

# Build the trees
set_placement_padding -masters $tie_cell -left 1 -right 1
stage "building the clock trees"
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Hang each detached SRAM pin on the leaf net of the nearest flip-flop that the free-running tree clocks
proc center {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc on_free_tree {net port_net} {
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set leaves {}
set free_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $free_nets $net]} { dict set free_nets $net [expr {$net ne $clock_port_net && [on_free_tree $net $clock_port_net]}] }
  if {![dict get $free_nets $net]} continue
  lappend leaves [list $net {*}[center [$inst getBBox]]]
}
foreach iterm $detached {
  lassign [center [[$iterm getInst] getBBox]] x y
  set best ""
  set nearest 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} { lassign [list $net $distance] best nearest }
  }
  $iterm connect $best
  stage [format "%s/%s on leaf net %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName]]
}

# Split the clock nets whose loads see too much slew
# The tree builder sizes its buffers for Liberty's 1.5 ns limit, which left 14 flip-flop clock pins over
# 150 ps at typical in the first routed run, and branch nets of up to 2.2 mm whose buffer inputs saw
# 0.66 ns at the slow corner in run release-2. A driver that misses the limit (0.2 ns at the slow corner
# on a leaf net, 0.3 ns on a branch net) is made a clkbuf_16, and a clkbuf_16 that misses gets a twin on
# the same input for half of its loads, so that no branch gains a level. A leaf twin sits among its
# loads; a branch twin sits beside the driver, so that each of the two nets spans half the loads.
set_propagated_clock [all_clocks]
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] { dict set register_clock_pins [sta::sta_to_db_pin $pin] 1 }
set leaf_slew_limit 0.2
set branch_slew_limit 0.3
set split_gap 100.0
set split_master [[ord::get_db] findMaster $clock_root_cell]
proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found item_x item_y
    set x [expr {$x + $item_x}]
    set y [expr {$y + $item_y}]
  }
  list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}
set split_count 0
for {set pass 1} {$pass <= 4} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set misses {}
  foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set worst 0.0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads $iterm
      set pin [sta::find_pin [iterm_name $iterm]]
      set worst [tcl::mathfunc::max $worst [get_property $pin slew_max]]
      if {[dict exists $register_clock_pins $iterm]} { set leaf 1 }
    }
    if {$worst > ($leaf ? $leaf_slew_limit : $branch_slew_limit)} { lappend misses $inst $loads $leaf $worst }
  }
  set upsized 0
  set twins 0
  foreach {inst loads leaf worst} $misses {
    if {[$inst getMaster] ne $split_master} {
      $inst swapMaster $split_master
      incr upsized
      continue
    }
    if {[llength $loads] < 2} continue
    # Split the loads along the longer side of their box, at the widest gap if one is wider than
    # split_gap, else at the median
    # In run release-2 a leaf held the ring's reset synchronizer, which sits by its pin, and ring
    # registers 620 um away; a median split put the twin between them, at 289 ps on the clock pins.
    set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [$iterm getAvgXY] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index 1] - [lindex $sorted [expr {$index - 1}] 1]}]
      if {$gap > $widest} { lassign [list $gap $index] widest cut }
    }
    if {$widest > $split_gap * $dbu} { set half $cut }
    set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }]
    set high [lmap item [lrange $sorted $half end] { lindex $item 0 }]
    lassign [$inst getLocation] driver_x driver_y
    set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
    set far [expr {abs([lindex [center_of $low] [expr {$axis - 1}]] - $driver_position) > abs([lindex [center_of $high] [expr {$axis - 1}]] - $driver_position) ? $low : $high}]
    incr split_count
    set twin [odb::dbInst_create $block $split_master clock_split_buffer_$split_count]
    if {$leaf} {
      $twin setLocation {*}[center_of $far]
    } else {
      $twin setLocation $driver_x $driver_y
    }
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block clock_split_$split_count]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr twins
  }
  global_connect
  stage "slew pass $pass: [expr {[llength $misses] / 4}] clock nets over the limit, $upsized drivers upsized, $twins split"
  if {[llength $misses] == 0} break
}
foreach {inst loads leaf worst} [lrange $misses 0 39] {
  stage [format "left over the limit: %s, %s net with %d loads, %.3f ns" [$inst getName] [expr {$leaf ? "leaf" : "branch"}] [llength $loads] $worst]
}

# Move port registers that the tree clocks far from the mean onto a nearby leaf of the same source
# Sign-off holds the registers on port and SRAM paths within 0.5 ns of the mean arrival, and in run
# release-2 output registers were 0.54 ns late. A register more than port_offset_limit from the mean
# moves to the leaf within move_radius, fed from the same clock gate or from the free-running tree,
# whose registers arrive nearest the mean, if that is at least move_gain nearer than its own. The
# clock gate or free tree behind a register is unchanged, so its function is too. Early registers
# that no leaf can bring in are left to the ECO's delay cells.
set port_offset_limit 0.3
set move_radius 150.0
set move_gain 0.1
proc clock_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc slow_offset {pin mean} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} { return "" }
  expr {[dict get $arrivals clk slow] * 1e9 - $mean}
}
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
# Leaf nets of clk: source, driver location and the offset of their first register
set leaf_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaf_nets $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
  set offset [slow_offset $pin $mean]
  if {$offset eq ""} continue
  dict set leaf_nets $net [list [clock_source $net] {*}[[$driver getInst] getLocation] $offset]
}
set moves 0
set taken {}
foreach cell [lsort -unique [port_registers]] {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $pin] != 1} continue
  set offset [slow_offset $pin $mean]
  if {$offset eq "" || abs($offset) <= $port_offset_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set own [$iterm getNet]
  if {![dict exists $leaf_nets $own] || [llength [$own getITerms]] < 3} continue
  set source [lindex [dict get $leaf_nets $own] 0]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_offset [expr {$offset > 0 ? $offset - $move_gain : $offset + $move_gain}]
  dict for {net leaf} $leaf_nets {
    lassign $leaf leaf_source leaf_x leaf_y leaf_offset
    if {$leaf_source ne $source || $net eq $own} continue
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $move_radius * $dbu} continue
    if {[dict exists $taken $net] && [dict get $taken $net] >= 4} continue
    if {abs($leaf_offset) < abs($best_offset)} { lassign [list $net $leaf_offset] best best_offset }
  }
  if {$best eq ""} {
    stage [format "%s %+.3f ns from the mean, no leaf of its source %.1f ns nearer within %.0f um" [get_full_name $cell] $offset $move_gain $move_radius]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr taken $best
  incr moves
  stage [format "%s %+.3f ns from the mean, moved to leaf net %s at %+.3f ns" [get_full_name $cell] $offset [$best getName] $best_offset]
}
stage "$moves port registers moved to another leaf"

# Legalize the tree buffers
detailed_placement
global_connect
check_supply_pins

# Propagated clocks, with port budgets against the real arrivals
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Clock report
proc clock_summary {label} {
  set handle [open [report_file cts_clocks_$label.txt] w]
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      set times {}
      dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] { lappend times [expr {[dict get $corners $corner] * 1e9}] }
      set times [lsort -real $times]
      set mean [mean_clock_arrival $clock $corner]
      set line [format "%s at %s: register insertion delay mean %.3f ns, from %.3f to %.3f ns (spread %.3f ns)" \
        $clock $corner $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
      stage "$label $line"
      puts $handle $line
    }
  }
  # Slew at the register clock pins, worst over both corners
  set worst_slew 0.0
  set slow_pins 0
  set clock_cell_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__(clkbuf|s?dlclkp)_\d+$} [[$inst getMaster] getName] -> kind]} continue
    lappend clock_cell_pins [sta::find_pin "[$inst getName]/[expr {$kind eq "clkbuf" ? "A" : "CLK"}]"]
  }
  set worst_cell_slew 0.0
  foreach pin $clock_cell_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_cell_slew} { set worst_cell_slew $slew }
  }
  set line [format "clock cells: worst input slew %.3f ns" $worst_cell_slew]
  stage "$label $line"
  puts $handle $line
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew }
    if {$slew > 0.3} { incr slow_pins }
  }
  set line [format "clock pins: worst slew %.3f ns, %d over 0.3 ns" $worst_slew $slow_pins]
  stage "$label $line"
  puts $handle $line

  # Registers on port and SRAM paths, against the mean
  set port_registers [port_registers]
  set register_clock_pins {}
  foreach pin [sta::all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] $pin }
  set clock_pins {}
  foreach cell [lsort -unique $port_registers] {
    foreach pin [get_pins -of_objects $cell] {
      set name [get_full_name $pin]
      if {[dict exists $register_clock_pins $name]} { dict set clock_pins $name $pin }
    }
  }
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      set mean [mean_clock_arrival $clock $corner]
      set worst 0.0
      set count 0
      dict for {name pin} $clock_pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock $corner]} continue
        set offset [expr {[dict get $arrivals $clock $corner] * 1e9 - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        incr count
      }
      set line [format "%s at %s: %d port registers, farthest %+.3f ns from the mean" $clock $corner $count $worst]
      stage "$label $line"
      puts $handle $line
    }
  }

  foreach iterm [sram_clock_pins] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    dict for {clock corners} $arrivals {
      dict for {corner time} $corners { puts $handle [format "%s %s %s %.3f ns" $corner $clock $name [expr {$time * 1e9}]] }
    }
  }
  close $handle
  report_clock_skew -setup -digits 3 > [report_file cts_skew_$label.txt]
  report_clock_skew -hold -digits 3 >> [report_file cts_skew_$label.txt]
  report_clock_latency -digits 3 > [report_file cts_latency_$label.txt]
}
clock_summary tree
stage [format "after the tree: setup slow %.3f ns (total %.3f), hold fast %.3f ns, hold slow %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# Repair setup and hold at both corners
set hold_margin 0.1
stage "setup repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
stage "hold repair with a margin of $hold_margin ns"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the repair buffers
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file cts_check_placement.txt]
stage "placement is legal"
global_connect
check_supply_pins

estimate_parasitics -placement
clock_summary repaired
stage [format "after repair: setup slow %.3f ns (total %.3f), setup fast %.3f ns, hold fast %.3f ns (total %.3f), hold slow %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
report_design_area
require_constrained [report_file cts_unconstrained.txt]

save_stage cts
