# Routed figures at one corner

source flow/open.tcl
source flow/port_registers.tcl
source flow/corner.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
load_final_corner $corner
set ::clock_tree_built 1
read_constraints $mode
set summary [open [report_file final_${corner}_$mode.txt] w]
proc say {text} {
  puts $::summary $text
  flush $::summary
  stage $text
}

# Slack and the worst paths
say [format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > [report_file final_${corner}_${mode}_setup.txt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end > [report_file final_${corner}_${mode}_hold.txt]

# Five worst paths of each check, with start, end and slack
foreach {check path_delay} {setup max hold min} {
  set rank 0
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 5} break
    say [format "%s %d: %.3f ns from %s to %s" $check $rank [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Worst data slew and capacitance
report_check_types -max_slew -max_capacitance > [report_file final_${corner}_${mode}_electrical.txt]
say "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

# Slew at the clock pins of registers and SRAMs
set worst 0.0
set worst_name ""
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -quiet {*u_macro/clk0 *u_macro/clk1}]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { lassign [list $slew [get_full_name $pin]] worst worst_name }
}
say [format "clock pins: worst slew %.3f ns at %s" $worst $worst_name]

# Clock cells: worst input slew, delay cells and sizes
set cell_slews {}
set kinds {}
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(clkbuf|clkdlybuf4s\d+|s?dlclkp)_\d+$} $master]} continue
  set input [$inst findITerm [expr {[regexp {dlclkp} $master] ? "CLK" : "A"}]]
  if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  set pin [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
  lappend cell_slews [list [get_property $pin slew_max] [get_full_name $pin]]
  dict incr kinds [string map {sky130_fd_sc_hd__ {}} $master]
  if {[regexp {clkdlybuf4s} $master] || [string match *_balance_* [$inst getName]]} { incr delay_cells }
}
set cell_slews [lsort -real -decreasing -index 0 $cell_slews]
say [format "clock cells: %d, worst input slew %.3f ns at %s, %d over 0.4 ns" [llength $cell_slews] {*}[lindex $cell_slews 0] \
  [llength [lmap item $cell_slews { expr {[lindex $item 0] > 0.4 ? 1 : [continue]} }]]]
say "clock cells by size: [join [lmap {name count} [lsort -stride 2 -index 0 $kinds] { format "%d %s" $count $name }] {, }]"
say "delay cells (clkdlybuf4s and balancing clkbuf_1): $delay_cells"

# Port registers against the mean arrival
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] $pin }
set port_clock_pins {}
foreach cell [lsort -unique [port_registers]] {
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} { lappend port_clock_pins $pin }
  }
}
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  set farthest 0.0
  foreach pin $port_clock_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} continue
    set offset [expr {[lindex [dict values [dict get $arrivals $clock]] 0] * 1e9 - $mean}]
    if {abs($offset) > abs($farthest)} { set farthest $offset }
  }
  say [format "%s: mean arrival %.3f ns, port registers farthest %+.3f ns from it" $clock $mean $farthest]

  # Spread over the register and SRAM clock pins
  set times {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] { lappend times [lindex [dict values $corners] 0] }
  foreach pin [get_pins -quiet {*u_macro/clk0 *u_macro/clk1}] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals $clock]} { lappend times [lindex [dict values [dict get $arrivals $clock]] 0] }
  }
  set times [lsort -real $times]
  say [format "%s: %d register and SRAM clock pins from %.3f to %.3f ns, spread %.3f ns" $clock [llength $times] \
    [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] [expr {([lindex $times end] - [lindex $times 0]) * 1e9}]]
}
close $summary
