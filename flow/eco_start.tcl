# Start of an ECO on the base's final database

# Sourced by the functional and the metal-only ECO stages, after they set eco_dir, new_netlist and
# eco_prefix and patch_options: loads the base, computes the patch, and gives the procedures that apply it.
file mkdir $eco_dir/reports
proc eco_report {name} { return $::eco_dir/reports/$name }


read_views
read_db $build_dir/final.odb
stage "loaded $build_dir/final.odb"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
apply_dont_use
set_parasitics

# Export the base netlist and its nets
# Each net gets the middle of its pins, so that the patch can take the nearest of equal nets.
write_verilog $eco_dir/base.v
set handle [open $eco_dir/base_nets.txt w]
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {[llength [$net getBTerms]]} { set kind PORT }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  puts $handle [format "%s %s %.3f %.3f %d" [$net getName] $kind [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}
close $handle
stage "wrote base.v and base_nets.txt"

# Parasitics of the base wires, for the slack of the changed paths, then the constraints
read_extracted_timing final
slack_line "base"
advance_slack "base, extracted"
suppress_message STA 1648
suppress_message STA 1650

# Write the latest arrival of each base net at the slow corner, by which the patch's logic is mapped again
set handle [open $eco_dir/base_arrivals.txt w]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} continue
  if {[catch {sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]} pin] || $pin in {"" NULL}} continue
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {[string is double -strict $rise] && [string is double -strict $fall]} {
    puts $handle [format "%s %.3f %.3f" [$net getName] $rise $fall]
  }
}
close $handle
stage "wrote base_arrivals.txt"

# Compute the patch from the resynthesized netlist
set liberty_files [list $lib_slow {*}$sram_libs]
set patch_file $eco_dir/patch.txt
set command [list python3 flow/eco_patch.py --base $eco_dir/base.v --new $new_netlist --liberty {*}$liberty_files \
  --nets $eco_dir/base_nets.txt --out $patch_file --inserted "scan_out*" \
  --arrivals $eco_dir/base_arrivals.txt --dont-use {*}$dont_use --work $eco_dir --prefix $eco_prefix {*}$patch_options]
if {[catch {exec {*}$command 2>@1} output]} {
  puts $output
  error "the patch could not be computed"
}
puts $output

# Every cell but fill, with its master and location, and the number of fill cells
# Fill is counted apart, since it only follows the other cells.
proc inventory {} {
  set cells {}
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__fill_} $master]} {
      incr fill
    } else {
      dict set cells [$inst getName] [list $master [$inst getLocation]]
    }
  }
  list $cells $fill
}

# Record the start
lassign [inventory] before fill_before
stage "[dict size $before] cells and $fill_before fill cells at the start"

# Count the cells that the ECO added, removed, resized and moved since the start
proc count_changes {report} {
  global before fill_before
  lassign [inventory] after fill_after
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name entry} $after {
    lassign $entry master location
    if {![dict exists $before $name]} {
      dict lappend changes added "$name $master"
      continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$old_master ne $master} { dict lappend changes resized "$name $old_master $master" }
    if {$old_location ne $location} { dict lappend changes moved "$name $old_location $location" }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} { dict lappend changes removed "$name [lindex $entry 0]" }
  }
  set handle [open $report w]
  dict for {kind names} $changes {
    foreach name $names { puts $handle "$kind $name" }
  }
  close $handle
  stage [format "cells added %d, moved %d, resized %d, removed %d; fill cells %d before, %d after (see %s)" \
    [llength [dict get $changes added]] [llength [dict get $changes moved]] [llength [dict get $changes resized]] \
    [llength [dict get $changes removed]] $fill_before $fill_after $report]
  return $changes
}

# Fail when the ECO adds and moves more cells than the specification allows
proc check_cell_limit {changes} {
  global cell_limit
  set count [expr {[llength [dict get $changes added]] + [llength [dict get $changes moved]]}]
  if {$count > $cell_limit} { error "the ECO adds and moves $count cells, over the limit of $cell_limit" }
  stage "$count cells added or moved, within the limit of $cell_limit"
}

global_route -start_incremental

# Connections that change, so that their nets are routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}
# Disconnect a base driver from the net that the patch gives a new driver, and return its cell
proc release_driver {name pin net_name} {
  set inst [[ord::get_db_block] findInst $name]
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $net_name} { error "$name/$pin does not drive $net_name" }
  touch [$iterm getNet]
  $iterm disconnect
  return $inst
}

# Take the wires off every changed net, so that the end of the incremental global route routes it
proc take_touched_wires {} {
  set destroyed 0
  dict for {name flag} $::touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  stage "[dict size $::touched] nets changed, $destroyed of them lose their wires"
}
proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "the patch names net $name, which the database lacks" }
  return $net
}

# Take the base wires from their extraction, and give each new net a wire load from its pin box
# A net that the extraction lacks keeps only its pin loads after read_spef, which put the advance
# decision 0.9 ns ahead of its routed slack in the first trial. On that trial's routed ECO the
# kit's maximum rules gave the new nets 0.20 fF for each um of their pin box's half perimeter
# (0.155 to 0.305 over 75 nets).
proc read_new_wires {} {
  foreach corner {slow fast} { read_spef -corner $corner $::build_dir/final_$corner.spef }
}
set new_wire_cap 0.20e-3
proc load_new_nets {{quiet 0}} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match ${::eco_prefix}_net_* [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set_load [expr {$length * $::new_wire_cap}] [get_nets -quiet [$net getName]]
    incr count
  }
  if {!$quiet} { stage "$count new nets loaded with [expr {$::new_wire_cap * 1e3}] fF per um of their pin box" }
}

# Follow a clock net up through buffers, inverters and delay cells to its port
# Returns the port and the inversions, or nothing where a clock gate or other cell lies on the way.
proc clock_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inversions] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clk)?(buf|inv|dlybuf\w*|dlygate\w*)_} $master -> clock kind]} { return {} }
    if {$kind eq "inv"} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Worst slew at the slow corner over a net's pins
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[catch {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]} pin] || $pin in {"" NULL}} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# The um from each of some load pins to the nearest of other pins, summed
proc detour {loads own} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach other $own {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne ""} { set total [expr {$total + $nearest}] }
  }
  return $total
}
