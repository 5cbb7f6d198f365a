# Settings of the speed grade lfr_engine_fast
# The base RTL in the base's outline, floorplan, pins and grid, with the core clock at 10.0 ns in func.

# Core clock period in func, which the constraints read
set ::CORE_PERIOD 10.0

# Placement
# The loader's beat counters and fill flags start by the view_ pins, and the sequencer's credit
# margin and bank start flags west of the depth banks towards out_credit (flow/anchors.tcl). In run
# fast-1 both port paths crossed 1.4 and 3.4 mm of wire to registers placed with the sequencer.
set placement_anchors 1
set anchor_edge_clearance 40.0
set anchor_width 250.0
set anchor_half_height 150.0

# Repair
# Every repair works to 0.3 ns of setup slack. With the base's 0.05 ns, run fast-1 left the lanes,
# the sequencer and the taps with small cells at -0.02 to +0.07 ns after global route.
set setup_margin 0.3

set signoff_config signoff/lfr_engine_fast.toml
