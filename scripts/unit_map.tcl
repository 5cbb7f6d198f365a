# Units of the cells and loads of the nets

source flow/open.tcl
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set map_file $::env(UNIT_MAP)

# Read the typical corner, whose loads the power reports use
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] { read_lef $lef }
foreach lib [list $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$sram_libs] { read_liberty $lib }
read_db $build_dir/$stage_name.odb
set block [ord::get_db_block]
stage "loaded $build_dir/$stage_name.odb"
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  stage "read $::env(SPEF)"
}

# Name a cell's unit by its instance or cell name, as flow/picture.py does
set prefixes {u_loader. loader u_sequencer. sequencer u_gather. gather u_depth. {depth select} u_output. output u_ring. ring}
set voting {loader sequencer gather {depth select} output ring}
foreach lane {0 1 2 3 4 5 6 7 8 9 10 11} { lappend voting "lane $lane" }
proc named_unit {name master} {
  global prefixes
  set cell [$master getName]
  if {[$master isBlock]} { return "SRAM macros" }
  if {[regexp {^(clk_tree_|ring_clk_tree_|clock_leaf_|ring_clock_leaf_|sram_clock_leaf_|clk_balance_|ring_clk_balance_)|_root_buffer$} $name]
      || [regexp {__s?dlclkp_\d+$} $cell]} {
    return "clock tree"
  }
  if {[regexp {__(tapvpwrvgnd|conb|diode|decap|fill)_\d+$} $cell]} { return "physical cells" }
  if {[string match scan_enable_* $name]} { return "scan-enable buffers" }
  if {[regexp {^u_\w*reset_sync\.} $name]} { return "reset synchronizers" }
  if {[regexp {^gen_lane\[(\d+)\]} $name -> lane]} { return "lane $lane" }
  foreach {prefix unit} $prefixes {
    if {[string match $prefix* $name]} { return $unit }
  }
  if {[string first . $name] >= 0} { return other }
  return ""
}

# Units by name, and ports for the units they serve
array set unit {}
array set free {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set found [named_unit $name [$inst getMaster]]
  if {$found eq ""} { set free($name) 1 } else { set unit($name) $found }
}
stage "[array size unit] cells named, [array size free] without a unit in their name"
foreach bterm [$block getBTerms] {
  foreach {prefix found} {view_ loader out_ output ring_ ring} {
    if {[string match $prefix* [$bterm getName]]} { set unit(port:[$bterm getName]) $found }
  }
}

# Drivers and loads of every signal net
# Nets of more than 64 loads (resets, scan enable) pass no unit on.
array set fanout {}
array set fanin {}
array set driver_of {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers port:[$bterm getName] } else { lappend loads port:[$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} { lappend drivers $name } else { lappend loads $name }
  }
  set driver_of([string map {\\ {}} [$net getName]]) [expr {[llength $drivers] ? [lindex $drivers 0] : "-"}]
  if {[llength $loads] > 64} continue
  foreach driver $drivers {
    foreach load $loads {
      lappend fanout($driver) $load
      lappend fanin($load) $driver
    }
  }
}

# Give each free cell the unit that most of its neighbours on one side have, first seen on a tie
proc spread {side} {
  upvar #0 unit unit free free $side neighbours voting voting
  set changed 1
  while {$changed} {
    set votes {}
    foreach name [array names free] {
      if {![info exists neighbours($name)]} continue
      set count [dict create]
      foreach other $neighbours($name) {
        if {[info exists unit($other)] && $unit($other) in $voting} { dict incr count $unit($other) }
      }
      set best ""
      set most 0
      dict for {found number} $count {
        if {$number > $most} { set best $found; set most $number }
      }
      if {$best ne ""} { lappend votes $name $best }
    }
    foreach {name best} $votes {
      set unit($name) $best
      unset free($name)
    }
    set changed [llength $votes]
  }
}

# Spread from the loads before the drivers, until no cell changes
set before -1
while {[array size free] != $before} {
  set before [array size free]
  spread fanout
  spread fanin
}
foreach name [array names free] {
  set unit($name) [expr {[regexp {^(wire|load_slew|max_length|fanout|split|rebuffer|hold)\d+$} $name] ? "repair buffers without a unit" : "other"}]
}
stage "[array size free] cells left without a unit"

# Routed length of every net, when the stage has routes
array set length {}
set lengths_file $map_file.lengths
report_wire_length -net * -detailed_route -file $lengths_file
set handle [open $lengths_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line tool name microns
  set length([string map {\\ {}} $name]) $microns
}
close $handle
file delete $lengths_file

# Write cells, then nets with their wire and pin capacitance in pF
set handle [open $map_file w]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  puts $handle [join [list cell $name [[$inst getMaster] getName] $unit($name)] \t]
}
set scene [sta::cmd_scene]
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists driver_of($name)]} continue
  set microns [expr {[info exists length($name)] ? $length($name) : 0.0}]
  set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
  set pins [expr {[$net pin_capacitance $scene max] * 1e12}]
  puts $handle [join [list net $name $driver_of($name) $microns [format %.6g $wire] [format %.6g $pins]] \t]
}
close $handle
stage "[llength [$block getInsts]] cells and [array size driver_of] nets written to $map_file"
