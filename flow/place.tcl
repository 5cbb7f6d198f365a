# Global placement

source flow/open.tcl
load_stage scan
read_constraints
apply_dont_use
set_parasitics
set block [ord::get_db_block]

# Pad every cell by a site for routing room, and keep tie cells apart for npc.2
set_placement_padding -global -left $place_padding -right $place_padding
set_placement_padding -masters $tie_cell -left 1 -right 1

# Start units where the data flow puts them
set start_options {}
if {$unit_seeds} {
  source flow/guidance.tcl
  set start_options -skip_initial_place
}

# Hold register groups in boxes by their ports
if {$placement_anchors} {
  source flow/anchors.tcl
}

# Keep cells out of the strip under the south bank row
# Only global placement sees the blockage. The port buffers and ties that belong in the strip come
# with the repair stage, and repair and legalization may use it. A variant turns it on.
set south_strip_blockage [expr {[info exists south_strip_blockage] && $south_strip_blockage}]
if {$south_strip_blockage} {
  set core [$block getCoreArea]
  set strip_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_sram} { set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}] }
  }
  set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $strip_top]
  stage [format "strip under the south bank row blocked, %.2f um high" [expr {($strip_top - [$core yMin]) / double([$block getDbUnitsPerMicron])}]]
}

# Place for timing
stage "timing-driven placement at density $place_density"
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize_overflow {*}$start_options
if {$placement_anchors} {
  release_anchors
}
if {$south_strip_blockage} {
  odb::dbBlockage_destroy $strip
}

check_macros

# Join the buffers that placement added to the supplies
global_connect
check_supply_pins

# Estimate timing at the slow corner
estimate_parasitics -placement
stage [format "worst setup slack %.3f ns, total %.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
require_constrained [report_file place_unconstrained.txt]

save_stage place
