# Clock tree synthesis

source flow/open.tcl
source flow/port_registers.tcl
source flow/groups.tcl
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

# Leaf level
# Every register and SRAM clock pin hangs on a leaf driver, which is a clock gate or a clock buffer
# at the centre of its group, and every leaf driver hangs on the upper tree. Gated and free
# registers then see the same number of levels.
set gate_group_size 7
set gate_group_diameter 70.0
set leaf_group_size 16
set leaf_group_diameter 120.0
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tree_master [[ord::get_db] findMaster $clock_root_cell]
set sram_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clock_root_net [$block findNet clk_root]

# Split each clock gate into copies that drive one group of its registers each
# A copy sits at the centre of its group, with the same enable and test enable.
set gate_copies 0
set gate_count 0
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_root_net} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [sinks_of $gated_net]
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0 0] getInst] getMaster] isBlock]} continue
  incr gate_count
  regsub {_\d+$} [[$inst getMaster] getName] _4 strong_gate
  $inst swapMaster [[ord::get_db] findMaster $strong_gate]
  set groups [sink_groups $sinks $gate_group_size $gate_group_diameter]
  $inst setLocation {*}[open_point {*}[group_center [lindex $groups 0]]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block [$gated_net getName]_copy_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lindex $groups $index] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    $copy setLocation {*}[open_point {*}[group_center [lindex $groups $index]]]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
stage "$gate_count register clock gates split into [expr {$gate_count + $gate_copies}] leaf gates of at most $gate_group_size registers"

# Spare registers hang on the nearest leaf buffer of their clock once the leaves stand
# Grouped with the other registers, the spares of islands far from any register made leaves of their
# own, whose long branches set the latest leaf 0.44 ns later and took 200 more delay cells (run spare-1).
proc spare_sinks {sinks} {
  lmap sink $sinks { expr {[string match spare_* [[[lindex $sink 0] getInst] getName]] ? $sink : [continue]} }
}
proc hang_spares {sinks prefix} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_\\d+\$" [$inst getName]]} { lappend leaves [list $inst {*}[$inst getLocation]] }
  }
  if {![llength $leaves]} { error "no leaf buffer $prefix for [llength $sinks] spare registers" }
  set farthest 0
  foreach sink $sinks {
    lassign $sink iterm x y
    set best ""
    foreach leaf $leaves {
      set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $leaf 0]] }
    }
    $iterm disconnect
    $iterm connect [[[lindex $best 1] findITerm X] getNet]
    set farthest [expr {max($farthest, [lindex $best 0])}]
  }
  stage [format "%d spare registers on the nearest of %d %s buffers, the farthest %.0f um away" [llength $sinks] \
    [llength $leaves] $prefix [expr {$farthest / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Give the free registers of clk leaf buffers
set free_sinks {}
foreach sink [sinks_of $clock_root_net] {
  set master [[[lindex $sink 0] getInst] getMaster]
  if {![$master isBlock] && ![regexp {__s?dlclkp_\d+$} [$master getName]]} { lappend free_sinks $sink }
}
set spares [spare_sinks $free_sinks]
set free_sinks [lmap sink $free_sinks { expr {[lsearch -exact $spares $sink] < 0 ? $sink : [continue]} }]
set leaf_count [buffer_groups $clock_root_net $free_sinks $leaf_master clock_leaf $leaf_group_size $leaf_group_diameter]
stage "[llength $free_sinks] free registers on $leaf_count leaf buffers"
hang_spares $spares clock_leaf

# Give each detached SRAM clock pin a leaf buffer just outside its edge
set sram_leaves 0
foreach iterm $detached {
  incr sram_leaves
  $iterm connect [new_buffer sram_clock_leaf_$sram_leaves $sram_leaf_master $clock_root_net {*}[outside_pin $iterm]]
}
stage "$sram_leaves SRAM clock pins on leaf buffers of their own"
global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Upper tree
# The leaf drivers are first gathered into bottom groups of at most bottom_fanout within
# bottom_diameter um, clock gates apart from clock buffers since their delays differ, each driven
# by a bottom buffer at its centre. A trunk then runs from the root buffer to the centre of the
# bottom groups, and each level splits every node's groups by count, along the longer side of
# their box, with a buffer at each part's centre. A level splits in four, so that one buffer
# drives four children and the tree has few levels, where every node's four wires to its
# children's centres add up to at most star_limit um, and in two where any would not, so that no
# buffer drives more wire than its slew allows. Since every node of a level splits alike and by
# count, all groups reach a node of their own within one level of each other, and a part that
# holds a single group keeps a buffer at its centre on the levels below, so that every leaf
# driver sits the same number of levels below the root. An edge longer than wire_limit
# (trunk_limit for the trunk), along the path that edge_path gives it, gets repeaters on that
# path, and the balancing step below makes up for them.
# Release 1.0 split every level in two, which gave nine levels and 502 buffers above 836 leaf
# drivers. In trial t15e a level split in four wherever its nodes spanned up to 2.5 mm, and
# buffers driving four wires of up to 900 um each reached 0.5 ns of slew and 0.7 ns of delay.
# Splitting the leaf drivers themselves top down left groups of a few drivers spread over up to
# 1.2 mm at the deepest levels, whose repeaters made 14 stages.
set bottom_fanout 20
set bottom_diameter 300.0
set wire_limit 600.0
set trunk_limit 700.0
set star_limit 1200.0

# The path of an edge's wire, kept off the macros
# Candidates are the straight line, the two L-shaped paths (vertical leg first, horizontal leg
# first) and, for each channel between banks, the path that runs up or down that channel. The path
# with the least wire over macros or the hard keep-out (sampled every 10 um) wins, then the shortest.
# The channels carry soft blockages, which keep the placer's logic out, but are the clock's way
# through the bank rows. The edge's length, and so its repeaters, follow that path. In trial g1 the
# ring clock's first repeater, put on the straight line, fell inside the south bank row and was moved
# out below it, which left a 1,160 um detour on met1 and met2 through a channel to the next buffer,
# whose input read 0.584 ns at the slow corner in sign-off.
proc on_macro {x y} {
  obstacles
  foreach box $::hard_obstacles {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}
proc path_length {path} {
  set length 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
# The point at a distance along a path of corner points, each leg counted by its Manhattan length
proc point_along {path along} {
  set walked 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $leg >= $along && $leg > 0} {
      set share [expr {($along - $walked) / $leg}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set walked [expr {$walked + $leg}]
  }
  lrange $path end-1 end
}
proc edge_path {x y child_x child_y} {
  obstacles
  set step [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set paths [list [list $x $y $child_x $child_y] [list $x $y $x $child_y $child_x $child_y] [list $x $y $child_x $y $child_x $child_y]]
  foreach channel $::channels { lappend paths [list $x $y $channel $y $channel $child_y $child_x $child_y] }
  set best {}
  foreach path $paths {
    set length [path_length $path]
    set over 0
    for {set along 0.0} {$along <= $length} {set along [expr {$along + $step}]} {
      incr over [on_macro {*}[point_along $path $along]]
    }
    if {$best eq "" || $over < [lindex $best 0] || ($over == [lindex $best 0] && $length < [lindex $best 1])} {
      set best [list $over $length $path]
    }
  }
  lindex $best 2
}

# Split a part's bottom groups in two or four by count, along the longer side of their box
proc split_part {part ways} {
  if {$ways == 1 || [llength $part] < 2} { return [list $part] }
  set halves [bisect $part]
  if {$ways == 2} { return $halves }
  set parts {}
  foreach half $halves {
    if {[llength $half] > 1} { lappend parts {*}[bisect $half] } else { lappend parts $half }
  }
  return $parts
}

proc tree_levels {root_net root_x root_y drivers prefix} {
  global tree_master bottom_fanout bottom_diameter wire_limit trunk_limit star_limit
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gates {}
  set buffers {}
  foreach driver $drivers {
    if {[regexp {dlclkp} [[[[lindex $driver 0] getInst] getMaster] getName]]} { lappend gates $driver } else { lappend buffers $driver }
  }
  set groups {}
  foreach kind [list $gates $buffers] {
    if {[llength $kind]} { lappend groups {*}[sink_groups $kind $bottom_fanout $bottom_diameter] }
  }
  set units {}
  foreach group $groups { lappend units [list [llength $units] {*}[group_center $group]] }
  set nodes [list [list $root_net $root_x $root_y $units]]
  set depth 0
  while 1 {
    # Split every node's groups in four where all the level's four-way wires stay within star_limit, else in two
    set ways [expr {$depth == 0 ? 1 : 4}]
    foreach node $nodes {
      lassign $node net x y part
      if {$ways != 4} break
      set star 0
      foreach child [split_part $part 4] {
        lassign [group_center $child] child_x child_y
        incr star [expr {abs($child_x - $x) + abs($child_y - $y)}]
      }
      if {$star > $star_limit * $dbu} { set ways 2 }
    }
    set edges {}
    foreach node $nodes {
      lassign $node net x y part
      foreach child [split_part $part $ways] { lappend edges [list $net $x $y $child {*}[group_center $child]] }
    }
    set longest 0
    set repeaters 0
    set nodes {}
    set index 0
    foreach edge $edges {
      lassign $edge net x y part child_x child_y
      lassign [open_point $child_x $child_y] child_x child_y
      set path [edge_path $x $y $child_x $child_y]
      set length [path_length $path]
      set longest [expr {max($longest, $length)}]
      set limit [expr {$depth == 0 ? $trunk_limit : $wire_limit}]
      set repeats [expr {max(0, int(ceil($length / ($limit * $dbu))) - 1)}]
      incr repeaters $repeats
      for {set repeat 1} {$repeat <= $repeats} {incr repeat} {
        set net [new_buffer ${prefix}_${depth}_${index}_repeat_$repeat $tree_master $net \
          {*}[point_along $path [expr {$length * double($repeat) / ($repeats + 1)}]]]
      }
      set net [new_buffer ${prefix}_${depth}_$index $tree_master $net $child_x $child_y]
      lappend nodes [list $net $child_x $child_y $part]
      incr index
    }
    stage [format "%s level %d: %d buffers, split %d ways, longest edge %.0f um, %d repeaters" $prefix $depth [llength $nodes] $ways \
      [expr {$longest / double($dbu)}] $repeaters]
    incr depth
    if {[llength $nodes] == [llength $groups]} break
  }
  foreach node $nodes {
    foreach sink [lindex $groups [lindex $node 3 0 0]] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect [lindex $node 0]
    }
  }
}

# Build each clock's tree from its root buffer
foreach {clock root_net} [list clk $clock_root_net ring_clk [$block findNet ring_clk_root]] {
  if {$clock eq "ring_clk"} {
    set sinks [sinks_of $root_net]
    set spares [spare_sinks $sinks]
    buffer_groups $root_net [lmap sink $sinks { expr {[lsearch -exact $spares $sink] < 0 ? $sink : [continue]} }] \
      $leaf_master ring_clock_leaf $leaf_group_size $leaf_group_diameter
    hang_spares $spares ring_clock_leaf
  }
  set root [[$root_net getFirstOutput] getInst]
  $root setPlacementStatus FIRM
  tree_levels $root_net {*}[$root getLocation] [sinks_of $root_net] ${clock}_tree
}
set_propagated_clock [all_clocks]

# Legalize the tree buffers
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_connect
check_supply_pins

# Size each clock cell to its load
# The tree starts with clkbuf_16 and sdlclkp_4 everywhere, whose internal power is most of the
# clock's. Walking from the roots down, each cell takes the smallest size of its kind whose worst
# slow-corner slew at its loads stays within the limit, leaf_slew at register and SRAM clock pins
# and tree_slew at the inputs of other clock cells. Top down, each cell is sized with its own
# input slew known, and its loads only get lighter as the cells below shrink. The clock ports'
# root buffers keep their size. Wires are placement estimates.
# Sizing from the leaves up to a tree_slew of 0.3 ns (trials t15a and t15b) let each cell's input
# slew grow as the cell above it shrank, and the tree of mostly clkbuf_2 reached 8.5 to 13.6 ns.
# Sizing each height to the latest arrival of its largest sizes (trials t15k and t15l) chose the
# same sizes as the slew alone: the light cells arrive early even at clkbuf_1.
set leaf_slew 0.15
set tree_slew 0.20
set size_kinds {
  clkbuf {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  sdlclkp {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}
proc clock_cell_kind {inst} {
  if {[regexp {__(clkbuf|sdlclkp)_\d+$} [[$inst getMaster] getName] -> kind]} { return $kind }
  return ""
}
proc clock_output {inst} {
  $inst findITerm [expr {[clock_cell_kind $inst] eq "sdlclkp" ? "GCLK" : "X"}]
}
# Worst slow-corner slew at a cell's loads, and whether any load is a register or an SRAM
proc worst_load_slew {inst} {
  set output [clock_output $inst]
  set worst 0.0
  set leaf 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    if {[clock_cell_kind [$iterm getInst]] eq ""} { set leaf 1 }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  list $worst $leaf
}
proc size_clock_cells {root_nets} {
  global leaf_slew tree_slew size_kinds
  # Cells by depth below the roots
  set order {}
  set nets $root_nets
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_cell_kind $inst] eq ""} continue
        lappend order $inst
        if {[[clock_output $inst] getNet] ne "NULL"} { lappend next [[clock_output $inst] getNet] }
      }
    }
    set nets $next
  }
  set sizes {}
  foreach inst $order {
    foreach name [dict get $size_kinds [clock_cell_kind $inst]] {
      $inst swapMaster [[ord::get_db] findMaster $name]
      lassign [worst_load_slew $inst] slew leaf
      if {$slew <= ($leaf ? $leaf_slew : $tree_slew)} break
    }
    dict incr sizes [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  }
  stage "clock cells sized to their loads: [join [lmap {name count} [lsort -stride 2 -index 0 $sizes] { format "%d %s" $count $name }] {, }]"
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
size_clock_cells [list $clock_root_net [$block findNet ring_clk_root]]

# Route globally, so that the balancing reads each clock net on its own layers and detours
# Estimates from placement put every clock wire on met3. In run release-6 they read the long trunk
# nets up to twice as heavy as the slow corner's extraction, and the registers balanced to 0.327 ns
# on them spread over 0.670 ns once extracted. On the same database the global routes' parasitics
# followed the extraction to within 0.052 ns (one standard deviation) per register, against 0.080.
stage "global routing for the balancing"
routing_resources
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Propagated clocks, with port budgets against the real arrivals
set ::clock_tree_built 1
read_constraints

# Latest slow-corner arrival below each leaf driver, over its register and SRAM clock pins
proc leaf_arrivals {clock} {
  set pins [lindex [::clock_arrival::measure $clock] 1]
  foreach iterm [sram_clock_pins] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals $clock]} { dict set pins $pin [dict get $arrivals $clock] }
  }
  set leaves {}
  dict for {pin corners} $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "clock pin [get_full_name $pin] has no driving cell" }
    set time [expr {[dict get $corners slow] * 1e9}]
    set leaf [$driver getInst]
    if {![dict exists $leaves $leaf] || $time > [dict get $leaves $leaf]} { dict set leaves $leaf $time }
  }
  return $leaves
}

# Balance the leaves with delay cells
# Leaf drivers differ in kind (clock gate or clock buffer), load and the wire below them, so the
# bare tree spread its arrivals over about a nanosecond. Each round puts one delay cell ahead of
# every driver whose leaves all arrive more than balance_tolerance ns before the latest leaf of the
# bare tree, the largest cell that does not overshoot, and times the tree again. The first rounds
# delay a bottom buffer by what all of its leaves lack, the later ones each leaf driver by the rest.
# A cell adds more than its own delay, since its slow output edge also slows the driver behind
# it, so each round measures what every kind of cell added in the round before and chooses by
# that. With the library's delays alone, the latest leaf moved 0.3 ns later over six rounds.
set balance_tolerance 0.12
proc clock_input {inst} {
  $inst findITerm [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
proc balance_round {clock level round} {
  global balance_tolerance balance_delays balance_target balance_last
  set leaves [leaf_arrivals $clock]
  set earliest [tcl::mathfunc::min {*}[dict values $leaves]]
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  if {$round == 1} { set balance_target $latest }

  # Latest leaf below each driver of the level
  set arrivals {}
  dict for {leaf time} $leaves {
    set driver $leaf
    if {$level eq "bottom"} { set driver [[[[clock_input $leaf] getNet] getFirstOutput] getInst] }
    if {![dict exists $arrivals $driver] || $time > [dict get $arrivals $driver]} { dict set arrivals $driver $time }
  }

  # Delay that each kind of cell added in the last round
  set added {}
  foreach {driver name before} $balance_last {
    if {[dict exists $arrivals $driver]} { dict lappend added $name [expr {[dict get $arrivals $driver] - $before}] }
  }
  dict for {name values} $added {
    dict set balance_delays $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  set balance_last {}
  set inserted 0
  dict for {driver time} $arrivals {
    set need [expr {$balance_target - $time}]
    if {$need <= $balance_tolerance} continue
    set chosen ""
    dict for {name delay} $balance_delays {
      if {$delay <= $need + 0.03} {
        set chosen $name
        break
      }
    }
    if {$chosen eq ""} continue
    if {!$inserted} { global_route -start_incremental }
    set input [clock_input $driver]
    lassign [$driver getLocation] x y
    set net [new_buffer ${clock}_balance_${round}_[incr inserted] [[ord::get_db] findMaster $chosen] [$input getNet] $x $y]
    $input disconnect
    $input connect $net
    lappend balance_last $driver $chosen $time
  }
  stage [format "%s balance round %d at the %s: leaf arrivals %.3f to %.3f ns, %d delay cells" $clock $round $level $earliest $latest $inserted]
  if {$inserted} {
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  return $inserted
}
foreach clock {clk ring_clk} {
  set balance_delays {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.39
    sky130_fd_sc_hd__clkbuf_1 0.22
  }
  set balance_last {}
  set round 0
  foreach level {bottom bottom leaf leaf leaf leaf} {
    if {![balance_round $clock $level [incr round]] && $level eq "leaf"} break
  }
  stage "$clock delay cells: [join [lmap {name delay} $balance_delays { format "%s %.3f ns" [string map {sky130_fd_sc_hd__ {}} $name] $delay }] {, }]"
}
global_connect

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
    if {![regexp {__(clkbuf|clkdlybuf4s\d+|s?dlclkp)_\d+$} [[$inst getMaster] getName]]} continue
    set input [clock_input $inst]
    if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    lappend clock_cell_pins [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
  }
  set cell_slews [lsort -real -decreasing -index 0 [lmap pin $clock_cell_pins { list [get_property $pin slew_max] [get_full_name $pin] }]]
  set line [format "clock cells: worst input slew %.3f ns, %d over 0.4 ns" [lindex $cell_slews 0 0] \
    [llength [lmap item $cell_slews { expr {[lindex $item 0] > 0.4 ? 1 : [continue]} }]]]
  stage "$label $line"
  puts $handle $line
  foreach item [lrange $cell_slews 0 9] { puts $handle [format "  %.3f ns %s" {*}$item] }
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
# A tree trial stops here, with the tree saved for reading
if {[info exists ::env(TREE_TRIAL)]} {
  save_stage cts_tree
  exit
}
estimate_parasitics -placement
stage [format "after the tree: setup slow %.3f ns (total %.3f), hold fast %.3f ns, hold slow %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# Repair the nets that the tree stage lengthened
# Each clock gate's copies share its enable and test enable, which now reach across its registers.
stage "design repair"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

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
