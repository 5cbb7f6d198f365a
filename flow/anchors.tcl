# Placement anchors of the speed grade

# Each anchor holds a group of registers in a box through global placement, so that the logic
# between them, their ports and the rest settles on the lines between. The boxes are found from the
# pins and macros of the floorplan. Detailed placement legalizes the anchored registers afterwards.
source flow/queries.tcl
set block [ord::get_db_block]
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Band between the tile bank rows, the west edge of the depth banks and the core's west edge
lassign [band_and_depth] band_y0 band_y1 depth_x0
set core_x0 [um [[$block getCoreArea] xMin]]

# Hold the registers that match a pattern in a box, spread at random, for global placement
expr {srand(1)}
set anchored {}
proc anchor {name pattern x0 y0 x1 y1} {
  global anchored band_y0 band_y1
  set y0 [expr {max($y0, $band_y0 + 10.0)}]
  set y1 [expr {min($y1, $band_y1 - 10.0)}]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [$inst findITerm CLK] eq "NULL" || ![regexp $pattern [$inst getName]]} continue
    $inst setLocation [dbu [expr {$x0 + rand() * ($x1 - $x0)}]] [dbu [expr {$y0 + rand() * ($y1 - $y0)}]]
    $inst setPlacementStatus FIRM
    lappend anchored $inst [$inst getLocation]
    incr count
  }
  if {$count == 0} { error "anchor $name: no register matches $pattern" }
  stage [format "anchor %-8s %3d registers held in (%.0f %.0f) to (%.0f %.0f)" $name $count $x0 $y0 $x1 $y1]
}

# Loader's beat counters, fill flags and write controls by the view_valid and view_first pins
# Both reach them through the store decision. Their outputs have the cycle to reach the tile banks,
# and the beat data registers stay where placement puts them.
lassign [pin_box {view_valid view_first}] - view_y0 - view_y1
anchor loader {^u_loader\.(loading|beat_|fill_|bank_write_enable|write_last|write_half|write_address)} \
  [expr {$core_x0 + $anchor_edge_clearance}] [expr {$view_y0 - $anchor_half_height}] \
  [expr {$core_x0 + $anchor_edge_clearance + $anchor_width}] [expr {$view_y1 + $anchor_half_height}]

# Sequencer's credit margin and bank start flags towards out_credit, west of the depth banks
# out_credit selects among the margin's precomputed outcomes, and the flags' outputs have the cycle
# to reach the bank address registers.
lassign [pin_box out_credit] - credit_y0 - credit_y1
anchor credit {^u_sequencer\.(margin|gen_bank\\?\[\d+\\?\]\.bank_start_allowed)} \
  [expr {$depth_x0 - $channel - $anchor_width}] [expr {$credit_y0 - $anchor_half_height / 2.0}] \
  [expr {$depth_x0 - $channel}] [expr {$credit_y1 + $anchor_half_height / 2.0}]

# Release the anchors after global placement
# Fail if placement moved one, since then the tool took the status as movable
proc release_anchors {} {
  foreach {inst location} $::anchored {
    if {[$inst getLocation] ne $location} { error "anchor [$inst getName] moved in global placement" }
    $inst setPlacementStatus PLACED
  }
  stage "[expr {[llength $::anchored] / 2}] anchored registers released for legalization"
}
