# Leaf gates that the tree stage would make from a stage's placement, against a placement that kept
# each clock-gate enable's registers together
# For every register clock gate it splits the gated registers as flow/cts.tcl does (groups of at most
# gate_group_size within gate_group_diameter), and again with no diameter, which is the count if the
# registers stood side by side. The difference is what placing them together could save.
# Reads GATE_STAGE (default detail_place); writes reports/gate_groups.txt. Changes no database.

source flow/open.tcl
source flow/groups.tcl
set stage_name [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "detail_place"}]
load_stage $stage_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree stage's group size and diameter, read from its script so that the two cannot differ
set cts_file [open flow/cts.tcl]
set cts_text [read $cts_file]
close $cts_file
foreach name {gate_group_size gate_group_diameter} {
  if {![regexp -line "^set $name (\\S+)\$" $cts_text -> value]} { error "flow/cts.tcl sets no $name" }
  set $name $value
}

set gates 0
set registers 0
set leaf_gates 0
set together_gates 0
set floor_gates 0
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks [sinks_of $gated_net]
  if {[llength $sinks] == 0} { error "clock gate [$inst getName] drives no pin" }
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0 0] getInst] getMaster] isBlock]} continue
  incr gates
  set count [llength $sinks]
  incr registers $count
  set placed [llength [sink_groups $sinks $gate_group_size $gate_group_diameter]]
  # A diameter larger than the die: only the group size splits
  set together [llength [sink_groups $sinks $gate_group_size 1e9]]
  incr leaf_gates $placed
  incr together_gates $together
  incr floor_gates [expr {($count + $gate_group_size - 1) / $gate_group_size}]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lappend rows [list [$inst getName] $count $placed $together $span]
}
if {$gates == 0} { error "no register clock gate found in $stage_name.odb" }

set report [open $build_dir/reports/gate_groups.txt w]
puts $report "Leaf gates from $stage_name.odb: groups of at most $gate_group_size registers within $gate_group_diameter um (flow/cts.tcl)"
puts $report "register clock gates      $gates"
puts $report "gated registers           $registers"
puts $report "leaf gates as placed      $leaf_gates"
puts $report "leaf gates if together    $together_gates"
puts $report "one gate per $gate_group_size registers  $floor_gates"
puts $report ""
puts $report "Gates whose registers split into more groups than together, by the groups saved"
puts $report [format "%-60s %9s %7s %9s %9s" gate registers placed together "span um"]
foreach row [lsort -decreasing -integer -index 0 [lmap row $rows { linsert $row 0 [expr {[lindex $row 2] - [lindex $row 3]}] }]] {
  lassign $row saved name count placed together span
  if {$saved == 0} continue
  puts $report [format "%-60s %9d %7d %9d %9.1f" $name $count $placed $together $span]
}
close $report
stage "$gates clock gates, $registers registers: $leaf_gates leaf gates as placed, $together_gates if each gate's registers stood together"
