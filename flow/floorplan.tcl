# Floorplan

source flow/open.tcl
read_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
stage [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size the core from the utilization rule
# (cell area + macro area) / (core area - keep-out) = target, with the keep-out a fixed share of the core.
# Since RTL freeze the core keeps the size that the rule gave the frozen netlist; CORE_SIZE can override it.
proc snap {value grid} { expr {round($value / $grid) * $grid} }
if {[info exists ::env(CORE_SIZE)] || [info exists frozen_core_size]} {
  lassign [expr {[info exists ::env(CORE_SIZE)] ? $::env(CORE_SIZE) : $frozen_core_size}] core_width core_height
  set core_width [snap $core_width $site_width]
  set core_height [snap $core_height $row_height]
  stage "core size fixed at $core_width x $core_height"
} else {
  set core_area [expr {($cell_area + $macro_area) / ($target_utilization * (1.0 - $keepout_fraction))}]
  set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
}
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
stage [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Keep-out of the process monitor
# It takes the core's south-east corner east of the last bank column and its channel, and is as tall
# as its share of the core needs. The routing blockage runs on to the die edge.
set tile_master [[ord::get_db] findMaster $tile_sram]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set banks_span [expr {$channel + 4 * ($tile_width + $channel)}]
set keepout_width [expr {$core_width - $banks_span}]
if {$keepout_width < 2 * $channel} {
  error [format "core width %.2f um leaves only %.2f um for the keep-out" $core_width $keepout_width]
}
set keepout_x0 [expr {ceil(($core_x1 - $keepout_width) / $site_width) * $site_width}]
# Its top stops half a rail below a row edge, so that the rail along that edge stays outside it.
set keepout_y1 [expr {[snap [expr {$core_y0 + $keepout_fraction * $core_width * $core_height / ($core_x1 - $keepout_x0)}] $row_height] - $rail_width}]
set keepout [list $keepout_x0 $core_y0 $core_x1 $keepout_y1]
proc to_dbu {values} { lmap value $values { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} } }
odb::dbBlockage_create $block {*}[to_dbu $keepout]
foreach layer_name $keepout_routing_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[to_dbu [list $keepout_x0 0 $die_width $keepout_y1]]
}
stage [format "keep-out %.2f x %.2f um at (%.2f %.2f)" [expr {$core_x1 - $keepout_x0}] [expr {$keepout_y1 - $core_y0}] $keepout_x0 $core_y0]

# Remove the rows under the keep-out
# Its rails would bring met1 into it, and its taps and cells are not allowed there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex [to_dbu $keepout] 3] || [$box xMax] <= [lindex [to_dbu $keepout] 0]} continue
  set site_master [$row getSite]
  set site_count [expr {([lindex [to_dbu $keepout] 0] - [$box xMin]) / [$site_master getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $site_count [$site_master getWidth]
}

# Record the figures that the floorplan check reads
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area
odb::dbStringProperty_create $block keepout $keepout

save_stage floorplan
