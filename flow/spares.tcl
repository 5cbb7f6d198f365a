# Spare cell islands

# A stage after global placement. Each island is a cluster of spare cells that share one tie cell:
# gates with every input tied low and their outputs open, and registers with data tied low and reset
# tied inactive, clocked from their clock's free-running net and stitched into the scan chains by the
# next stage. Islands stand by the units' registers, most by the sequencer's credit margin, and the
# rest where the free-running registers are densest, apart from each other.
# The specification, section Spare cells and the metal-only revision, derives the mix and the counts.

source flow/open.tcl
load_stage place
source flow/queries.tcl
source flow/groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_cells {}

# Centre of the instances whose names match a pattern, in um
proc instance_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "spares: no instance matches $pattern" }
  list [um [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]]}]] \
    [um [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]}]]
}

# Whether a point in um lies clear of macros, blockages and the core's edge by a margin
proc clear_point {x y margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x < [um [$core xMin]] + $margin || $x > [um [$core xMax]] - $margin
      || $y < [um [$core yMin]] + $margin || $y > [um [$core yMax]] - $margin} { return 0 }
  foreach box [obstacles] {
    if {$x > [um [$box xMin]] - $margin && $x < [um [$box xMax]] + $margin
        && $y > [um [$box yMin]] - $margin && $y < [um [$box yMax]] + $margin} { return 0 }
  }
  return 1
}

# Island sites around a centre: the centre, then rings of points at growing Manhattan distance
# A point that falls on a macro or blockage moves out along its ray until it is clear.
proc ring_sites {x y count step} {
  set sites {}
  set radius 0.0
  set per_ring 1
  while {[llength $sites] < $count} {
    for {set index 0} {$index < $per_ring && [llength $sites] < $count} {incr index} {
      set angle [expr {2.0 * acos(-1) * ($index + 0.5 * ($per_ring % 2)) / $per_ring}]
      set dx [expr {cos($angle)}]
      set dy [expr {sin($angle)}]
      set norm [expr {max(1e-9, abs($dx) + abs($dy))}]
      for {set reach $radius} {$reach < $radius + 4 * $step} {set reach [expr {$reach + 5.0}]} {
        set site_x [expr {$x + $reach * $dx / $norm}]
        set site_y [expr {$y + $reach * $dy / $norm}]
        if {[clear_point $site_x $site_y 12.0]} {
          lappend sites [list $site_x $site_y]
          break
        }
      }
    }
    set radius [expr {$radius + $step}]
    set per_ring [expr {$radius == $step ? 6 : $per_ring + 2}]
  }
  return $sites
}

# Sites where the free-running registers of a clock net are densest, each at least spacing um from
# the others and the given sites
# The registers are counted in bins of bin um, and a site is the middle of a bin's registers, so that a
# spare register there finds a leaf buffer of the tree nearby. The spacing shrinks until the sites hold
# the count.
proc dense_sites {count taken spacing bin clock_net} {
  set count_in {}
  set sum_x {}
  set sum_y {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {int([um $x] / $bin)}] [expr {int([um $y] / $bin)}]]
    dict incr count_in $key
    dict set sum_x $key [expr {([dict exists $sum_x $key] ? [dict get $sum_x $key] : 0.0) + [um $x]}]
    dict set sum_y $key [expr {([dict exists $sum_y $key] ? [dict get $sum_y $key] : 0.0) + [um $y]}]
  }
  set bins {}
  dict for {key registers} $count_in {
    set x [expr {[dict get $sum_x $key] / $registers}]
    set y [expr {[dict get $sum_y $key] / $registers}]
    if {[clear_point $x $y 12.0]} { lappend bins [list $registers $x $y] }
  }
  set bins [lsort -integer -decreasing -index 0 $bins]
  while {$spacing > 20.0} {
    set sites {}
    foreach entry $bins {
      lassign $entry registers x y
      set near 0
      foreach site [concat $taken $sites] {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $spacing} { set near 1; break }
      }
      if {$near} continue
      lappend sites [list $x $y]
      if {[llength $sites] == $count} { return $sites }
    }
    set spacing [expr {$spacing * 0.9}]
  }
  error "spares: no spread of $count islands among the free-running registers"
}

# The free-running clock net of a port: the net into the most registers that reaches the port
# through buffers only
proc free_clock_net {port} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict incr counts [$net getName]
  }
  set best ""
  dict for {name sinks} $counts {
    set net [[ord::get_db_block] findNet $name]
    set source $net
    while {$source ne "NULL" && ![llength [$source getBTerms]]} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} { set source NULL; break }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "NULL" || [[lindex [$source getBTerms] 0] getName] ne $port} continue
    if {$best eq "" || $sinks > [lindex $best 1]} { set best [list $net $sinks] }
  }
  if {$best eq ""} { error "spares: no free-running net of $port" }
  lindex $best 0
}

# Build one island at a site: its tie cell, then its cells in rows around the site
proc build_island {number x y mix clock_net} {
  global spare_cells dbu row_height tie_cell
  set block [ord::get_db_block]
  set prefix spare_$number
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]
  set serials {}
  foreach {master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    regsub {^sky130_fd_sc_hd__} $master_name {} short
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${short}_[dict get [dict incr serials $short] $short]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $high }
          SCD - SCE - DIODE {}
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }

  # Rows of about 25 um, centred on the site
  set row_width [expr {round(25.0 * $dbu)}]
  set rows [expr {int(ceil([::tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]] / double($row_width)))}]
  set cursor_x 0
  set row 0
  set x0 [expr {round(($x - 12.5) * $dbu)}]
  set y0 [expr {round(($y - $rows * $row_height / 2.0) * $dbu)}]
  foreach inst $cells {
    if {$cursor_x > $row_width} {
      set cursor_x 0
      incr row
    }
    $inst setLocation [expr {$x0 + $cursor_x}] [expr {$y0 + round($row * $row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    incr cursor_x [expr {[[$inst getMaster] getWidth] + round(0.46 * $dbu)}]
    lappend spare_cells $inst
  }
}

# Island count from the synthesized cells
set synthesized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {__(tap|fill|decap)} [[$inst getMaster] getName]]} { incr synthesized }
}
set island_size [expr {1 + [::tcl::mathop::+ {*}[lmap {master count} $spare_island { set count }]]}]
set island_count [expr {round($spare_fraction * $synthesized / double($island_size))}]
stage "$synthesized cells placed, $island_count islands of $island_size spare cells"

# Unit islands, by the registers that each unit query finds
set clk_net [free_clock_net clk]
set ring_net [free_clock_net ring_clk]
set sites {}
set number 0
# A unit's site stays at least island_gap um from the sites of the units before it, so that the ring's
# staged field, whose registers stand among the offer's, gets an island of its own.
set island_gap 40.0
foreach {unit pattern count clock step} $spare_unit_islands {
  lassign [instance_centre $pattern] centre_x centre_y
  set unit_sites {}
  foreach site [ring_sites $centre_x $centre_y [expr {4 * $count + 8}] $step] {
    set near 0
    foreach taken $sites {
      if {abs([lindex $site 0] - [lindex $taken 0]) + abs([lindex $site 1] - [lindex $taken 1]) < $island_gap} { set near 1; break }
    }
    if {!$near} { lappend unit_sites $site }
    if {[llength $unit_sites] == $count} break
  }
  if {[llength $unit_sites] < $count} { error "spares: unit $unit finds $count sites only [llength $unit_sites] clear of the other units'" }
  foreach site $unit_sites {
    incr number
    set mix $spare_island
    if {$number == 1} { set mix [concat $spare_island $spare_near_extra] }
    build_island $number {*}$site $mix [expr {$clock eq "ring_clk" ? $ring_net : $clk_net}]
    lappend sites $site
  }
  stage [format "unit %-9s %2d islands around (%.0f %.0f), the farthest %.0f um away" $unit $count $centre_x $centre_y \
    [tcl::mathfunc::max {*}[lmap site $unit_sites { expr {abs([lindex $site 0] - $centre_x) + abs([lindex $site 1] - $centre_y)} }]]]
}

# The rest where the free-running registers of clk are densest
set rest [expr {$island_count - $number}]
if {$rest < 0} { error "spares: the unit islands ($number) exceed the island count ($island_count)" }
foreach site [dense_sites $rest $sites $spare_spacing 100.0 $clk_net] {
  incr number
  build_island $number {*}$site $spare_island $clk_net
  lappend sites $site
}
stage "$number islands, [llength $spare_cells] spare cells, [expr {$number - $rest}] of them by units"

# Spare types within reach of the credit margin against twice the late change's need there
lassign [instance_centre $spare_margin_pattern] margin_x margin_y
set held {}
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  if {abs([um $x] - $margin_x) + abs([um $y] - $margin_y) > $spare_reach} continue
  dict incr held [[$inst getMaster] getName]
}
set lacking {}
foreach {master need} $spare_margin_need {
  set count [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
  stage [format "  %-28s %3d within %.0f um of the credit margin, the change needs %d" $master $count $spare_reach $need]
  if {$count < 2 * $need} { lappend lacking $master }
}
if {[llength $lacking]} { error "spares: fewer than twice the need within $spare_reach um of the credit margin: $lacking" }
global_connect

# Hold the spare gates, ties and tie nets from repair, after they join the supplies
# Spare registers stay free, since the tree stage moves their clock pins to leaves.
foreach inst $spare_cells {
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} { $net setDoNotTouch 1 }
}
check_supply_pins
save_stage spares
