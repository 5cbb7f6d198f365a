# Unit seeds for global placement

source flow/queries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start a unit's registers spread over a box
# Only registers and clock gates keep their unit's name after flat synthesis. The logic between them
# starts where its neighbours are, below.
expr {srand(1)}
set seeded {}
proc unit_seeds {name pattern x0 y0 x1 y1} {
  global seeded
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![regexp $pattern [$inst getName]]} continue
    dict set seeded $inst [list [expr {$x0 + rand() * ($x1 - $x0)}] [expr {$y0 + rand() * ($y1 - $y0)}]]
    incr count
  }
  if {$count == 0} { error "unit $name: no instance matches $pattern" }
  stage [format "unit %-9s %4d registers start in (%.0f %.0f) to (%.0f %.0f)" $name $count $x0 $y0 $x1 $y1]
}

# Find the band and the depth banks
lassign [band_and_depth] band_y0 band_y1 depth_x0

# Sequencer on the clock's channel, between the two read-address channels
lassign [pin_box clk] clk_x0 - clk_x1 -
set clk_middle [expr {($clk_x0 + $clk_x1) / 2.0}]
set sequencer_x0 [expr {$clk_middle - $sequencer_region_width / 2.0}]
set sequencer_x1 [expr {min($clk_middle + $sequencer_region_width / 2.0, $depth_x0 - $channel)}]
unit_seeds sequencer {^u_sequencer\.} $sequencer_x0 [expr {$band_y0 + $lane_region_margin}] $sequencer_x1 [expr {$band_y1 - $lane_region_margin}]

# Loader by the view pins at the band's west end
unit_seeds loader {^u_loader\.} [um [[$block getCoreArea] xMin]] [expr {$band_y0 + $lane_region_margin}] \
  [expr {[um [[$block getCoreArea] xMin]] + $lane_region_west}] [expr {$band_y1 - $lane_region_margin}]

# Lanes in order along the band, west of the sequencer
# The loader keeps the band's west end by the view pins, and the read registers keep a strip along
# each read edge.
set lanes_x0 [expr {[um [[$block getCoreArea] xMin]] + $lane_region_west}]
set lanes_x1 $sequencer_x0
set lane_width [expr {($lanes_x1 - $lanes_x0) / 10.0}]
for {set lane 0} {$lane < 10} {incr lane} {
  set x0 [expr {$lanes_x0 + $lane * $lane_width}]
  unit_seeds lane$lane "^gen_lane\\\\?\\\[$lane\\\\?\\\]" $x0 [expr {$band_y0 + $lane_region_margin}] \
    [expr {$x0 + $lane_width}] [expr {$band_y1 - $lane_region_margin}]
}

# Ring by its pins, output FIFO by the output pins
lassign [pin_box ring_*] ring_x0 - ring_x1 -
set ring_middle [expr {($ring_x0 + $ring_x1) / 2.0}]
unit_seeds ring {^u_ring\.} [expr {$ring_middle - 100.0}] $band_y0 [expr {$ring_middle + 100.0}] [expr {$band_y0 + 100.0}]
lassign [pin_box out_*] - out_y0 - out_y1
lassign [odb::dbStringProperty_find $block keepout] keepout_property
lassign [$keepout_property getValue] keepout_x0 - keepout_x1 -
unit_seeds output {^u_output\.} $keepout_x0 [expr {$out_y0 - 50.0}] $keepout_x1 [expr {$out_y1 + 50.0}]

# Start every other cell at the mean place of its neighbours
# Neighbours share a net of at most 16 pins. Macro pins and ports count as placed, and a few passes
# carry places from them and from the seeded registers into the logic between.
proc net_neighbours {} {
  set neighbours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] + [$net getBTermCount] > 16} continue
    set members {}
    foreach iterm [$net getITerms] { lappend members [$iterm getInst] }
    foreach inst $members {
      if {[$inst isFixed]} continue
      dict lappend neighbours $inst {*}[lmap other $members { expr {$other eq $inst ? [continue] : $other} }]
    }
  }
  return $neighbours
}
set neighbours [net_neighbours]
set places $seeded
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict set places $inst [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
for {set pass 1} {$pass <= 12} {incr pass} {
  set found {}
  dict for {inst others} $neighbours {
    if {[dict exists $places $inst]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach other $others {
      if {![dict exists $places $other]} continue
      lassign [dict get $places $other] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count} { dict set found $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
  if {[dict size $found] == 0} break
  set places [dict merge $places $found]
}

# Place the movable cells at their start, and the rest at the band's centre
set core [$block getCoreArea]
set middle [list [um [expr {([$core xMin] + [$core xMax]) / 2}]] [expr {($band_y0 + $band_y1) / 2.0}]]
set started 0
set rest 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  if {[dict exists $places $inst]} { lassign [dict get $places $inst] x y; incr started } else { lassign $middle x y; incr rest }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
stage "$started cells start by their neighbours after $pass passes, $rest at the band's centre"
