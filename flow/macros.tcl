# Macro placement

source flow/open.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the banks by master and by the bank number in their names
proc find_banks {master_name pattern} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> number]} {
      error "[$inst getName] is a $master_name without a bank number"
    }
    dict set banks $number $inst
  }
  return $banks
}
set tile_banks [find_banks $tile_sram {gen_tile_bank\\?\[(\d+)\\?\]\.u_tile_bank\.u_macro$}]
set depth_banks [find_banks $depth_sram {gen_depth_bank\\?\[(\d+)\\?\]\.u_depth_bank\.u_macro$}]
if {[dict size $tile_banks] != 8 || [dict size $depth_banks] != 2} {
  error "expected 8 tile banks and 2 depth banks, found [dict size $tile_banks] and [dict size $depth_banks]"
}
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [dict get $tile_banks 0]] tile_width tile_height
lassign [size_of [dict get $depth_banks 0]] depth_width depth_height

# Put an SRAM's top edge just below a line of the global routing grid
# The global router blocks every vertical edge out of the GCells that a macro touches. A top edge
# 0.8 um into a GCell left the rest of that GCell, with its cells and the pins' access, without
# vertical capacity (124 overflowing GCells, all in such rows). Bottom edges lose only the edges
# inside the macro, so any offset serves there.
proc grid_bottom {bottom height direction} {
  global gcell_size sram_top_offset
  set lines [expr {($bottom + $height - $sram_top_offset) / $gcell_size}]
  set lines [expr {$direction eq "up" ? ceil($lines) : floor($lines)}]
  expr {$lines * $gcell_size + $sram_top_offset - $height}
}
proc on_grid {value} {
  global manufacturing_grid
  expr {round($value / $manufacturing_grid) * $manufacturing_grid}
}
proc place_bank {inst x y orient} {
  set x [on_grid $x]
  set y [on_grid $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  stage [format "%-40s %-5s at (%.3f %.3f)" [$inst getName] $orient $x $y]
}

# Tile banks
# Two rows of four, read edges (dout1) facing the central band. Columns alternate so that each pair
# shares the channel between them for its port-1 pins and faces its port-0 pins to the outer channels.
set bottom_y [grid_bottom [expr {$core_y0 + $channel}] $tile_height up]
set top_y [grid_bottom [expr {$core_y1 - $channel - $tile_height}] $tile_height down]
dict for {number inst} $tile_banks {
  set row [expr {$number / 4}]
  set column [expr {$number % 4}]
  set x [expr {$core_x0 + $channel + $column * ($tile_width + $channel)}]
  if {$row == 0} {
    place_bank $inst $x $bottom_y [expr {$column % 2 ? "MY" : "R0"}]
  } else {
    place_bank $inst $x $top_y [expr {$column % 2 ? "R180" : "MX"}]
  }
}

# Depth banks
# Stacked in the band in front of the east column's read edge, each 60 um from its bank row, with
# read edges facing each other so that the depth select sits between them. A band too low for that
# takes them side by side at its east end, the east one flush with the east column's east edge and
# a channel between them, mirrored so that their read-address sides face that channel.
set band_y0 [expr {$bottom_y + $tile_height}]
set band_y1 $top_y
lassign $depth_orientations depth_orient_0 depth_orient_1
if {$depth_arrangement eq "stacked"} {
  set east_center [expr {$core_x0 + $channel + 3 * ($tile_width + $channel) + $tile_width / 2.0}]
  set depth_x [expr {$east_center - $depth_width / 2.0}]
  place_bank [dict get $depth_banks 0] $depth_x [grid_bottom [expr {$band_y0 + $channel}] $depth_height up] $depth_orient_0
  place_bank [dict get $depth_banks 1] $depth_x [grid_bottom [expr {$band_y1 - $channel - $depth_height}] $depth_height down] $depth_orient_1
} elseif {$depth_arrangement eq "side_by_side"} {
  set depth_y [grid_bottom [expr {($band_y0 + $band_y1 - $depth_height) / 2.0}] $depth_height down]
  set east_edge [expr {$core_x0 + $channel + 3 * ($tile_width + $channel) + $tile_width}]
  set depth_x1 [expr {$east_edge - $depth_width}]
  set depth_x0 [expr {$depth_x1 - $channel - $depth_width}]
  place_bank [dict get $depth_banks 0] $depth_x0 $depth_y $depth_orient_0
  place_bank [dict get $depth_banks 1] $depth_x1 $depth_y $depth_orient_1
  stage [format "depth banks %.2f um above and %.2f um below" [expr {$band_y1 - $depth_y - $depth_height}] [expr {$depth_y - $band_y0}]]

  # Keep cells out of the mouths of the strips above and below them
  # Every route between the band's west part and its east end enters the strips there, and with
  # cells in the mouths global route overflowed at the west edge of the depth banks.
  foreach {y0 y1} [list $band_y0 $depth_y [expr {$depth_y + $depth_height}] $band_y1] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list [expr {$depth_x0 - $channel_mouth}] $y0 [expr {$depth_x0 + $channel_mouth}] $y1] { expr {round($value * $dbu)} }]]
    $blockage setSoft
  }
  stage "soft blockages in the mouths of 2 strips"
} else {
  error "unknown depth arrangement $depth_arrangement"
}
stage [format "central band %.2f um high" [expr {$band_y1 - $band_y0}]]

check_macros

# Soft blockages in the channels between bank columns and at their mouths
# The placer would fill them with logic, and global routing then overflows where they meet the band.
foreach row {0 1} {
  set y0 [expr {$row == 0 ? $core_y0 : $top_y - $channel_mouth}]
  set y1 [expr {$row == 0 ? $bottom_y + $tile_height + $channel_mouth : $core_y1}]
  for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$core_x0 + $channel + $column * ($tile_width + $channel) + $tile_width}]
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 [expr {$x0 + $channel}] $y1] { expr {round($value * $dbu)} }]]
    $blockage setSoft
  }
}
stage "soft blockages in 6 channels"

save_stage macros
