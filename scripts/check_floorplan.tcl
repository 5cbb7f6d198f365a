# Floorplan and scan check

source flow/config.tcl
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $build_dir/$stage_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "\[check_floorplan\] $build_dir/$stage_name.odb against the settings of $signoff_config"

set failures 0
proc check {name passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "\[check_floorplan\] %-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc property {name} {
  set found [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$found eq "NULL"} { set found [odb::dbStringProperty_find [ord::get_db_block] $name] }
  if {$found eq "NULL"} { error "the database has no property $name" }
  return [$found getValue]
}
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set die [$block getDieArea]

# Keep-out
lassign [property keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
set keepout_share [expr {100.0 * $keepout_area / $core_area}]
check keepout_area [near $keepout_share [expr {100.0 * $keepout_fraction}] 0.3] \
  [format "%.0f um2, %.2f%% of the core (target %.1f%%)" $keepout_area $keepout_share [expr {100.0 * $keepout_fraction}]]
check keepout_corner [expr {[near $keepout_x1 $core_x1 0.01] && [near $keepout_y0 $core_y0 0.01]}] \
  [format "(%.2f %.2f) to (%.2f %.2f), core to (%.2f %.2f)" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 $core_x1 $core_y1]
proc covers {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] <= $x0 + 0.001 && [um [$box yMin]] <= $y0 + 0.001 && [um [$box xMax]] >= $x1 - 0.001 && [um [$box yMax]] >= $y1 - 0.001}
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} { set placement_blocked 1 }
}
check keepout_placement $placement_blocked "hard placement blockage over the keep-out"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} { lappend blocked_layers [[$box getTechLayer] getName] }
}
set missing [lmap layer {met1 met2 met3} { expr {$layer in $blocked_layers ? [continue] : $layer} }]
check keepout_routing [expr {[llength $missing] == 0}] "routing blockages on [lsort -unique $blocked_layers], missing: [expr {$missing eq "" ? "none" : $missing}]"
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $keepout_x0 && [um [$box xMin]] < $keepout_x1 && [um [$box yMax]] > $keepout_y0 && [um [$box yMin]] < $keepout_y1} { incr intruders }
}
check keepout_empty [expr {$intruders == 0}] "$intruders instances inside the keep-out"

# Utilization
# The specification's rule counts the synthesized cells before scan, and the macros, over the core less the keep-out.
set synth_cell_area [property synth_cell_area]
set macro_area [property macro_area]
set utilization [expr {100.0 * ($synth_cell_area + $macro_area) / ($core_area - $keepout_area)}]
check utilization [near $utilization [expr {100.0 * $target_utilization}] 1.0] \
  [format "%.1f%% = (%.0f + %.0f) / (%.0f - %.0f) um2, target %.0f%%" $utilization $synth_cell_area $macro_area $core_area $keepout_area [expr {100.0 * $target_utilization}]]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *__fill_* [$master getName]]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "\[check_floorplan\]      utilisation_pct %.1f%% (cells, taps and macros of this database without fill, over the whole core, as sign-off counts)" [expr {100.0 * $placed_area / $core_area}]]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check aspect_ratio [near $aspect $aspect_ratio 0.1] [format "%.2f (target %.2f)" $aspect $aspect_ratio]

# Outline of the settings
lassign $frozen_core_size core_width core_height
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check outline [expr {[near [expr {$core_x1 - $core_x0}] $core_width $site_width] && [near [expr {$core_y1 - $core_y0}] $core_height $row_height]}] \
  [format "core %.2f x %.2f um (settings %.2f x %.2f), die %.2f x %.2f um, %.0f um2" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_width $core_height [um [$die dx]] [um [$die dy]] $die_area]

# Pins
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set tolerance 10
  if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  if {[$box yMax] >= [$die yMax] - $tolerance} { return north }
  return inside
}
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { lappend wrong "$name unplaced"; continue }
  set side [pin_side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach shape [[lindex [$bterm getBPins] 0] getBoxes] { lappend layers [[$shape getTechLayer] getName] }
  switch -glob $name {
    view_* { set expected west }
    out_* { set expected east }
    ring_* - scan_* - clk - rst_n { set expected south }
    default { set expected none }
  }
  if {$side ne $expected} { lappend wrong "$name on $side" }
  if {[string match out_* $name] && [um [$box yMin]] < $keepout_y1} { lappend wrong "$name beside the keep-out" }
  # The middle of the south edge counts west of the keep-out, where pins can be reached
  if {$name in {clk rst_n}} {
    set middle [expr {$keepout_x0 / 2.0}]
    if {abs([um [$box xMin]] - $middle) > 0.05 * [um [$die dx]]} { lappend wrong "$name away from the middle" }
  }
}
check pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "view west, out east above the keep-out, ring, scan, clk and rst_n south"}]
set layers [lsort -unique $layers]
check pin_layers [expr {[llength [lmap layer $layers { expr {$layer in {met2 met3} ? [continue] : $layer} }]] == 0}] "signal pins on $layers"

# Macros
proc bank_number {inst kind} {
  if {![regexp "gen_${kind}_bank\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> number]} { return -1 }
  return $number
}
set orient_errors {}
set tiles {}
set depths {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_sram} {
    set number [bank_number $inst tile]
    set column [expr {$number % 4}]
    if {$number / 4 == 0} { set expected [expr {$column % 2 ? "MY" : "R0"}] } else { set expected [expr {$column % 2 ? "R180" : "MX"}] }
    dict set tiles $number $inst
  } elseif {$master eq $depth_sram} {
    set number [bank_number $inst depth]
    set expected [lindex $depth_orientations $number]
    dict set depths $number $inst
  } else {
    continue
  }
  if {[$inst getOrient] ne $expected} { lappend orient_errors "[$inst getName] [$inst getOrient], not $expected" }
}
check macro_count [expr {[dict size $tiles] == 8 && [dict size $depths] == 2}] "[dict size $tiles] tile banks, [dict size $depths] depth banks"
check macro_orientation [expr {[llength $orient_errors] == 0}] [expr {[llength $orient_errors] ? [join $orient_errors ", "] : "bottom row R0 MY R0 MY, top row MX R180 MX R180, depth banks [join $depth_orientations { and }]"}]

# Channels between macros and to the core edges
set macros [concat [dict values $tiles] [dict values $depths]]
set narrowest 1e9
set narrowest_pair ""
foreach inst $macros {
  set box [$inst getBBox]
  foreach {gap label} [list [expr {[um [$box xMin]] - $core_x0}] "west edge" [expr {$core_y1 - [um [$box yMax]]}] "north edge" \
                            [expr {[um [$box yMin]] - $core_y0}] "south edge"] {
    if {$gap < $narrowest} { set narrowest $gap; set narrowest_pair "[$inst getName] to the $label" }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    set dx [expr {max([um [$near xMin]] - [um [$box xMax]], [um [$box xMin]] - [um [$near xMax]])}]
    set dy [expr {max([um [$near yMin]] - [um [$box yMax]], [um [$box yMin]] - [um [$near yMax]])}]
    set gap [expr {max($dx, $dy)}]
    if {$gap < $narrowest} { set narrowest $gap; set narrowest_pair "[$inst getName] to [$other getName]" }
  }
}
set east_gap [expr {$keepout_x0 - [um [[[dict get $tiles 3] getBBox] xMax]]}]
if {$east_gap < $narrowest} { set narrowest $east_gap; set narrowest_pair "east column to the keep-out" }
check macro_channels [expr {$narrowest >= $channel - 0.001}] [format "narrowest %.2f um (%s), at least %.0f um" $narrowest $narrowest_pair $channel]
# Depth banks in the band, in front of the east column or, side by side, of columns 2 and 3
set bottom_box [[dict get $tiles 3] getBBox]
set top_box [[dict get $tiles 7] getBBox]
set front_x0 [[[dict get $tiles [expr {$depth_arrangement eq "stacked" ? 3 : 2}]] getBBox] xMin]
set misplaced {}
foreach number {0 1} {
  set depth_box [[dict get $depths $number] getBBox]
  if {[$depth_box xMin] < $front_x0 || [$depth_box xMax] > [$bottom_box xMax] ||
      [$depth_box yMin] < [$bottom_box yMax] || [$depth_box yMax] > [$top_box yMin]} {
    lappend misplaced "depth bank $number outside the band in front of its columns"
  }
}
check depth_banks [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join $misplaced ", "] : "$depth_arrangement in the band, in front of [expr {$depth_arrangement eq "stacked" ? "the east column" : "columns 2 and 3"}]"}]
set off_grid {}
foreach inst $macros {
  set top [um [[$inst getBBox] yMax]]
  set offset [expr {fmod($top, $gcell_size)}]
  if {abs($offset - $sram_top_offset) > 0.01} { lappend off_grid [format "%s %.2f" [$inst getName] $offset] }
}
check macro_top_edges [expr {[llength $off_grid] == 0}] [expr {[llength $off_grid] ? [join $off_grid ", "] : "each top edge $sram_top_offset um above a multiple of $gcell_size um"}]

# Scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} $name]} { incr scan } elseif {[regexp {^sky130_fd_sc_hd__(e)?df} $name]} { incr plain }
}
check scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flip-flops, $plain without scan"

# Routing layers in the settings
check routing_layers [expr {$signal_layers eq {met1 met2 met3 met4}}] "signal layers $signal_layers"

# Supply feed points of the sign-off configuration
# Each full-length met5 strap must be fed at both ends, and every point must lie on a strap of its net.
set handle [open $signoff_config]
set configuration [read $handle]
close $handle
set die_x1 [um [$die xMax]]
foreach net_name [list $power_net $ground_net] {
  set points {}
  if {[regexp "sources\\.$net_name = \\\[(.*?)\\\]\\s*\n(\\S|$)" $configuration -> listed]} {
    foreach {-> x y} [regexp -all -inline {\["met5", ([0-9.]+), ([0-9.]+)\]} $listed] { lappend points [list $x $y] }
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set stray 0
  foreach point $points {
    lassign $point x y
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1 }
    }
    if {!$found} { incr stray }
  }
  set unfed 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 > 0.01 || $x1 < $die_x1 - 0.01} continue
    foreach end [list $x0 $x1] {
      set fed 0
      foreach point $points {
        lassign $point x y
        if {abs($x - $end) < 10.0 && $y >= $y0 && $y <= $y1} { set fed 1 }
      }
      if {!$fed} { incr unfed }
    }
  }
  check power_sources_$net_name [expr {[llength $points] > 0 && $stray == 0 && $unfed == 0}] \
    "[llength $points] feed points, $stray off the straps, $unfed strap ends without one"
}

if {$failures} {
  puts "\[check_floorplan\] $failures FAILED"
  exit 1
}
puts "\[check_floorplan\] all PASS"
exit 0
