# Clock power estimate

# Estimates the clock network's power at tt_025C_1v80 on a stage's database, before routing, so that
# a tree can be judged before it is routed. The clock group is every cell whose output carries a
# clock, as in the sign-off power check. Wires come from placement estimates (from extraction on
# the final database). Activity comes from ACTIVITY, the workload's activity file of an earlier
# sign-off run, by pin name; a gate copy missing from it takes the activity of a copy of the same
# gate, and a pin missing from it keeps the timer's default, which for a clock net is every edge.
source flow/open.tcl
set stage_name [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "cts"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $sram_libs { read_liberty $lib }
read_db $build_dir/$stage_name.odb
if {$stage_name eq "final"} {
  read_spef $build_dir/final_typical.spef
  set wires "extracted wires"
} else {
  # Nominal wires, as at tt_025C_1v80
  set_parasitics {{} 1.0 1.0}
  estimate_parasitics -placement
  set wires "placement estimates"
}
set ::clock_tree_built 1
read_constraints

# Workload activity by pin name
set annotated 0
set borrowed 0
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  namespace eval ::so {}
  set script [open $::env(ACTIVITY)]
  while {[gets $script line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
  }
  close $script
  # Activity of each gate's output, for copies that the file does not name
  foreach name [array names ::so::activity *.GCLK] {
    if {[regexp {^(.*)\.u_cell(_copy_\d+)?\.GCLK$} $name -> gate]} { set gate_activity($gate) $::so::activity($name) }
  }
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin {*}$::so::activity($name)
      incr annotated
    } elseif {[regexp {^(.*)\.u_cell(_copy_\d+)?\.GCLK$} $name -> gate] && [info exists gate_activity($gate)]} {
      sta::set_power_pin_activity $pin {*}$gate_activity($gate)
      incr borrowed
    }
  }
  stage "activity from $::env(ACTIVITY): $annotated pins by name, $borrowed gate outputs from a copy of their gate"
} else {
  stage "no activity file: clock nets toggle on every edge, gated ones too, so the figure is an upper bound"
}

# Clock group power by cell
set totals {}
set counts {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} { set clocked 1 }
  }
  if {!$clocked} continue
  set cell [string map {sky130_fd_sc_hd__ {}} [get_property $inst ref_name]]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set totals $cell [expr {([dict exists $totals $cell] ? [dict get $totals $cell] : 0.0) + $power}]
  dict incr counts $cell
  set total [expr {$total + $power}]
}
set report [open [report_file clock_power_$stage_name.txt] w]
set line [format "clock power %.2f mW at tt_025C_1v80 on %s.odb with %s, %d cells" [expr {$total * 1e3}] $stage_name $wires \
  [tcl::mathop::+ {*}[dict values $counts]]]
stage $line
puts $report $line
foreach {cell power} [lsort -stride 2 -index 1 -real -decreasing $totals] {
  set line [format "  %-18s %5d cells %7.3f mW" $cell [dict get $counts $cell] [expr {$power * 1e3}]]
  stage $line
  puts $report $line
}
close $report
