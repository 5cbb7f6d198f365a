# Settings of the compact derivative lfr_engine_compact

# Outline
# The utilization rule at 60% on the frozen netlist, at the base's core width. The specification's
# floorplan of the derivative derives it.
set frozen_core_size {3349.26 1604.80}
set target_utilization 0.60
set aspect_ratio 2.09

# Depth banks side by side in the band's east end, in front of the read edges of columns 2 and 3
# Mirrored about the channel between them, which takes both read-address sides.
set depth_arrangement side_by_side
set depth_orientations {R0 MY}

# Placement
# Global placement starts the lane registers in ten slices in order along the band, from 150 um east
# of the core's west edge to the sequencer, 40 um clear of each read edge. The loader starts west of
# them, the sequencer on the clock's channel, ring and output registers by their pins.
set unit_seeds 1
set lane_region_west 150.0
set lane_region_margin 40.0
set sequencer_region_width 160.0
# Timing-driven placement keeps its repair's changes only below an overflow of 0.3. The seeded start
# is at 0.401, and in run release-10 the repair there resized 23,639 cells for the seeds' long nets
# and kept the sizes, which drew 10.8 mW of the derivative's 12.6 mW over the base (runs/compact-power.rst).
set place_keep_resize_overflow 0.3
# Global placement keeps every cell out of the 62 um strip between the south bank row and the core's
# edge. The south banks' read-address pins sit low on the channel sides and on the bottom edge, and
# with the channels blocked, the placer with the setting above pulled the sequencer's read-address
# registers into the strip (59 registers in run release-11, 4 in run release-10). The tree then
# reached them by repeated edges under the banks and delayed every other leaf to match.
set south_strip_blockage 1

# Power grid
# Nine met5 straps a net instead of twelve, crowded over a band 650 um high: wider straps hold the
# drop along them to the base's.
set met5_width 8.0

set signoff_config signoff/lfr_engine_compact.toml
