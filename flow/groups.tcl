# Sink groups and buffers

# Group sinks by recursive bisection
# Each group holds at most group_size sinks within group_diameter um on its longer side. A
# sink is a list of an iterm and its x and y.
proc sink_groups {sinks group_size group_diameter} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $group_size && max($width, $height) <= $group_diameter * $dbu} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $group_size $group_diameter] \
    [sink_groups [lrange $sorted $half end] $group_size $group_diameter]
}

# Mean place of sinks
proc group_center {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Input pins of a net with their places
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Split sinks in two halves by count along the longer side of their box
proc bisect {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Boxes of the macros and every blockage, read once
# It also keeps the macros with the hard blockages alone (::hard_obstacles), and the x centres of the
# soft blockages (::channels), which lie in the channels between bank columns.
proc obstacles {} {
  if {![info exists ::obstacles]} {
    set block [ord::get_db_block]
    set ::obstacles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set ::hard_obstacles $::obstacles
    set ::channels {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend ::obstacles $box
      if {[$blockage isSoft]} {
        lappend ::channels [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend ::hard_obstacles $box
      }
    }
    set ::channels [lsort -integer -unique $::channels]
  }
  return $::obstacles
}

# Move a point out of any macro and the keep-out, to the nearest edge
proc open_point {x y} {
  set block [ord::get_db_block]
  set gap [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  foreach box [obstacles] {
    if {$x <= [$box xMin] - $gap || $x >= [$box xMax] + $gap || $y <= [$box yMin] - $gap || $y >= [$box yMax] + $gap} continue
    set moves [list [list [expr {[$box xMin] - $gap}] $y] [list [expr {[$box xMax] + $gap}] $y] [list $x [expr {[$box yMin] - $gap}]] [list $x [expr {[$box yMax] + $gap}]]]
    set distances [lmap move $moves { expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)} }]
    lassign [lindex $moves [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] x y
  }
  list $x $y
}

# Add a buffer on driver_net at a point clear of macros, driving a new net named after it
# The net takes a suffix, because a Verilog module cannot hold a net and an instance of one name.
proc new_buffer {name master driver_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$driver_net getSigType]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[open_point $x $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# Drive each group of a net's sinks from a buffer of its own at the group's centre
proc buffer_groups {net sinks master prefix group_size group_diameter} {
  set count 0
  foreach group [sink_groups $sinks $group_size $group_diameter] {
    incr count
    set group_net [new_buffer ${prefix}_$count $master $net {*}[group_center $group]]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $group_net
    }
  }
  return $count
}
