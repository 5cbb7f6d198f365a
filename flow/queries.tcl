# Floorplan queries for placement guidance

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Box around the pins of the ports that match any of some patterns
proc pin_box {patterns} {
  set xs {}
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![llength [lmap pattern $patterns { expr {[string match $pattern [$bterm getName]] ? 1 : [continue]} }]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [um [$box xMin]] [um [$box xMax]]
    lappend ys [um [$box yMin]] [um [$box yMax]]
  }
  if {![llength $xs]} { error "pin_box: no port matches $patterns" }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# The band between the tile bank rows and the west edge of the depth banks: {band_y0 band_y1 depth_x0}
proc band_and_depth {} {
  global tile_sram depth_sram
  set block [ord::get_db_block]
  set band_y0 0.0
  set band_y1 1e9
  set depth_x0 1e9
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $tile_sram} {
      if {[um [$box yMax]] < [um [[$block getCoreArea] yMax]] / 2.0} {
        set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
      } else {
        set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
      }
    } elseif {$master eq $depth_sram} {
      set depth_x0 [expr {min($depth_x0, [um [$box xMin]])}]
    }
  }
  list $band_y0 $band_y1 $depth_x0
}
