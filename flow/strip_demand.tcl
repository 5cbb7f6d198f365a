# Routes across the strips beside the depth banks

source flow/open.tcl
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_route"}]
load_stage $stage_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Find the strips above and below the depth banks, and the line between the banks
set depth_boxes {}
set band_y0 0.0
set band_y1 1e9
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq $depth_sram} {
    lappend depth_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } elseif {$master eq $tile_sram} {
    if {[um [$box yMax]] < [um [$core yMax]] / 2.0} {
      set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
    } else {
      set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
    }
  }
}
set depth_boxes [lsort -real -index 0 $depth_boxes]
lassign [lindex $depth_boxes 0] x0 depth_y0 - depth_y1
set line_x [expr {($x0 + [lindex $depth_boxes 0 2]) / 2.0}]
set strips [list south $band_y0 $depth_y0 north $depth_y1 $band_y1]
stage [format "line at x = %.1f um, strips %.1f to %.1f um and %.1f to %.1f um" $line_x $band_y0 $depth_y0 $depth_y1 $band_y1]

# Count the nets whose routing guides cross the line in each strip, by layer
set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[um [$box xMin]] > $line_x || [um [$box xMax]] < $line_x} continue
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach {strip y0 y1} $strips {
      if {$y >= $y0 && $y <= $y1} { dict set seen "$strip $layer" 1 }
    }
  }
  foreach key [dict keys $seen] { dict incr counts $key }
}

# Report against the tracks of the horizontal layers, before global route's derating
foreach {strip y0 y1} $strips {
  set height [expr {$y1 - $y0}]
  foreach layer {met1 met3} pitch {0.34 0.68} {
    set count [expr {[dict exists $counts "$strip $layer"] ? [dict get $counts "$strip $layer"] : 0}]
    set tracks [expr {int($height / $pitch)}]
    puts [format "\[strip_demand\] %-5s strip %6.1f um  %-4s %5d nets cross, %4d tracks" $strip $height $layer $count $tracks]
  }
}
