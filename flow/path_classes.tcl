# Slack by path class and by unit on a stage's database, at one corner and in one mode
#
# The stage's database (STAGE, default global_route) is read with one corner's cells and timed with
# parasitics from its global routes, scaled for that corner as in the flow. CLASS_CORNER is
# ss_100C_1v60 (setup) or ff_n40C_1v95 (hold), MODE is func or shift, and CLASS_DIR takes the reports:
#   classes_MODE_CORNER.tsv   every endpoint's worst path, grouped by start and end register group
#   named_MODE_CORNER.tsv     named classes, each timed from its own start points
#   paths_MODE_CORNER.txt     the ten worst paths with their stages
#   ports_MODE_CORNER.txt     each port class's worst path: clock reference, capture clock, insertion share
# BUILD_DIR may name another build's folder: the script only reads it.

source flow/open.tcl
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_route"}]
set corner $::env(CLASS_CORNER)
set mode $::env(MODE)
set class_dir $::env(CLASS_DIR)
file mkdir $class_dir
set check [dict get {ss_100C_1v60 setup ff_n40C_1v95 hold} $corner]
set path_delay [dict get {setup max hold min} $check]

# One corner's cells, so that no clock or path mixes the corners' delays
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs { read_liberty $lib }
read_db $build_dir/$stage_name.odb
stage "loaded $stage_name.odb from $build_dir at $corner"
# Parasitics before the constraints, so that the port budgets' clock reference, the register nearest
# the mean clock arrival, is chosen from arrivals with the routes' wires
set_parasitics [dict get {ss_100C_1v60 {"" 1.073 1.160} ff_n40C_1v95 {"" 0.898 0.887}} $corner]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $mode

set tag ${mode}_$corner
set summary [open $class_dir/summary_$tag.txt w]
proc say {text} {
  puts $::summary $text
  flush $::summary
  stage $text
}
say [format "%s %s on %s.odb, global route parasitics: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" \
  $mode $corner $stage_name [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min]]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  say [format "port budgets of %s count from %s, mean arrival %.3f ns" $clock $pin [mean_clock_arrival $clock]]
}

# A pin's group: a port's name, or a register group (instance name with its bit indices and the
# cell suffix that synthesis gives dropped), with the pin where it is not the data input. A clock
# gate's copies, which the tree stage makes, count as the gate.
proc group_of {name} {
  set name [string map {\\ {}} $name]
  set slash [string last / $name]
  if {$slash < 0} {
    regsub -all {\[\d+\]} $name {[*]} name
    return "port $name"
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  set pin [string range $name [expr {$slash + 1}] end]
  regsub -all {\[\d+\]} $inst {[*]} inst
  regsub -all {\[\d+\]} $pin {[*]} pin
  regsub {\$_[A-Z0-9_]+_$} $inst {} inst
  regsub {\.u_cell(_copy_\d+)?$} $inst {} inst
  regsub {^spare_\d+_} $inst {spare_*_} inst
  if {$pin in {D Q CLK}} { return $inst }
  return "$inst/$pin"
}

# A unit: the first level of the hierarchy, or the port
proc unit_of {group} {
  if {[string match "port *" $group]} { return "ports" }
  if {[string match "_*" $group]} { return "other cells" }
  if {[string match "spare_*" $group]} { return "spare cells" }
  return [lindex [split $group .] 0]
}

# Every endpoint's worst path
set rows {}
set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e6 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} continue
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  lappend rows [list $slack [group_of $start] [group_of $end] $start $end $start_pin $end_pin]
}
say "[llength $rows] endpoints timed ($check)"

# Classes: start group to end group, with the worst path's pins
# Each endpoint counts once, in the class of its worst path's start, so a class that is nowhere the
# worst start of an endpoint does not appear.
set classes [dict create]
foreach row $rows {
  lassign $row slack from to start end
  set key [list $from $to]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0.0 0 $start $end]
  }
  lassign [dict get $classes $key] worst total count first last
  if {$slack < 0} { set total [expr {$total + $slack}] }
  dict set classes $key [list $worst $total [expr {$count + 1}] $first $last]
}
set handle [open $class_dir/classes_$tag.tsv w]
puts $handle "# $check slack by class at $corner in $mode on $stage_name.odb: worst ns, total negative ns, endpoints, start group, end group, worst start pin, worst end pin"
foreach key [lsort -real -index 1 [lmap {key value} $classes { list $key [lindex $value 0] }]] {
  set key [lindex $key 0]
  lassign [dict get $classes $key] worst total count first last
  puts $handle [format "%.3f\t%.3f\t%d\t%s\t%s\t%s\t%s" $worst $total $count {*}$key $first $last]
}
close $handle
say "[dict size $classes] classes written to classes_$tag.tsv"

# Named classes, each timed on its own from its start points to its end pins, so that no other
# start hides it: the worst slack, the total over its endpoints and the worst path's pins
proc registers_of {pattern} { get_cells $pattern }
proc data_pins_of {pattern} { get_pins $pattern/D }
set named [list \
  "Depth select's stored words into the output FIFO" {registers_of u_depth.stored_words*} {data_pins_of u_output.fifo*} \
  "Depth select's new cost and sample into the output FIFO" {registers_of u_depth.new_*} {data_pins_of u_output.fifo*} \
  "Depth select into the depth write data" {registers_of u_depth.*} {data_pins_of u_depth.write_data*} \
  "View stream into the loader" {get_ports view_*} {data_pins_of u_loader.*} \
  "Advance decision from out_credit" {get_ports out_credit} {data_pins_of u_sequencer.gen_bank*.bank_start_allowed*} \
  "Advance decision from its registered state" {all_registers} {data_pins_of u_sequencer.gen_bank*.bank_start_allowed*} \
  "out_credit into the sequencer's margin" {get_ports out_credit} {data_pins_of u_sequencer.margin*} \
  "out_credit into the output unit" {get_ports out_credit} {data_pins_of u_output.*} \
  "Read registers and selects through the crossbar into the tap registers" {registers_of u_gather.*} {data_pins_of u_gather.*_taps*} \
  "Tap registers into the lanes" {registers_of u_gather.*_taps*} {data_pins_of gen_lane*} \
  "Lane registers to lane registers" {registers_of gen_lane*} {data_pins_of gen_lane*} \
  "Sequencer registers to sequencer registers" {registers_of u_sequencer.*} {data_pins_of u_sequencer.*} \
  "Clock-gate enables" {all_registers} {get_pins *_gate.u_cell*/GATE} \
  "SRAM read data into registers" {get_cells *u_macro} {all_registers -data_pins} \
  "SRAM address, data, mask and select pins" {all_registers} {get_pins {*u_macro/addr* *u_macro/din* *u_macro/csb* *u_macro/web* *u_macro/wmask*}} \
  "Ring into the core (bound of one core period)" {get_clocks ring_clk} {get_clocks clk} \
  "Core into the ring (bound of one core period)" {get_clocks clk} {get_clocks ring_clk} \
  "Raw core reset (bound of one core period)" {get_ports rst_n} {all_registers -data_pins} \
  "Raw ring reset (bound of 50 ns)" {get_ports ring_rst_n} {all_registers -data_pins} \
  "Core reset synchronizer to register resets" {registers_of u_core_reset_sync.second_stage*} {get_pins -of_objects [all_registers] -filter "name == RESET_B || name == SET_B"} \
]
foreach {port} {view_data view_valid view_first out_credit ring_in ring_shift ring_update scan_in scan_en} {
  lappend named "Input $port" "get_ports $port*" "all_registers -data_pins"
}
foreach {port} {view_ready out_data out_valid ring_out scan_out} {
  lappend named "Output $port" "all_registers" "get_ports $port*"
}
# The shape of one path: logic cells and buffers from its launch to its end (the launching register's
# clock-to-output among them), the largest fan-out on it, the distance that it travels between cells
# and its data path delay
proc db_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "path_shape: no instance $name" }
  return $inst
}
proc path_shape {from to} {
  set file $::class_dir/shape_$::tag.txt
  report_checks -path_delay $::path_delay -from $from -to $to -fields {input_pins fanout} -format full -digits 3 > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set started 0
  set cells 0
  set buffers 0
  set wire 0.0
  set total 0.0
  set fanout 0
  set span 0.0
  set previous ""
  foreach line $lines {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {(input external delay|clock network delay)} $line]} { set started 1; continue }
    # A bound that ignores clock latency starts at the launching register's clock pin
    if {!$started && [regexp {/(CLK|clk0|clk1) \(} $line]} { set started 1; continue }
    if {!$started} continue
    if {![regexp {^\s*(\d+)?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> fans delay time pin cell]} continue
    set total [expr {$total + $delay}]
    set inst [file dirname $pin]
    if {$cell in {in out}} {
      # A port: an output port's delay is its net's
      if {$cell eq "out"} { set wire [expr {$wire + $delay}] }
      continue
    }
    if {$fans eq ""} {
      # An input pin: the delay up to it is the net's
      set wire [expr {$wire + $delay}]
      if {$previous ne "" && $inst ne $previous} {
        set first [[db_instance $previous] getBBox]
        set second [[db_instance $inst] getBBox]
        set span [expr {$span + (abs([$first xMin] + [$first xMax] - [$second xMin] - [$second xMax])
          + abs([$first yMin] + [$first yMax] - [$second yMin] - [$second yMax])) / 2000.0}]
      }
    } else {
      if {[regexp {__(buf|clkbuf)_\d+$} $cell]} { incr buffers } else { incr cells }
      set fanout [expr {max($fanout, $fans)}]
    }
    set previous $inst
  }
  return [list $cells $buffers $fanout [format %.0f $span] [format %.3f $total]]
}

set handle [open $class_dir/named_$tag.tsv w]
puts $handle "# $check slack of named classes at $corner in $mode on $stage_name.odb: name, worst ns, total negative ns, endpoints, worst start pin, worst end pin, and on the worst path its logic cells, buffers, largest fan-out, distance in um and data path delay in ns"
foreach {name from to} $named {
  set paths [find_timing_paths -path_delay $path_delay -from [eval $from] -to [eval $to] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack]
  set worst ""
  set total 0.0
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set first_pin [get_property $path startpoint]
      set last_pin [get_property $path endpoint]
      set first [get_full_name $first_pin]
      set last [get_full_name $last_pin]
    }
    if {$slack < 0} { set total [expr {$total + $slack}] }
    incr count
  }
  if {$worst eq ""} {
    puts $handle [join [list $name - - 0 - - - - - - -] "\t"]
  } else {
    puts $handle [join [concat [list $name [format %.3f $worst] [format %.3f $total] $count $first $last] \
      [path_shape $first_pin $last_pin]] "\t"]
  }
}
close $handle
say "[expr {[llength $named] / 3}] named classes written to named_$tag.tsv"

# Units, by the endpoint's unit
set units [dict create]
foreach row $rows {
  lassign $row slack from to
  set unit [unit_of $to]
  if {![dict exists $units $unit]} { dict set units $unit [list $slack 0.0 0] }
  lassign [dict get $units $unit] worst total count
  if {$slack < $worst} { set worst $slack }
  if {$slack < 0} { set total [expr {$total + $slack}] }
  dict set units $unit [list $worst $total [expr {$count + 1}]]
}
say "by unit of the endpoint (worst ns, total negative ns, endpoints):"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst total count
  say [format "  %-20s %8.3f %10.3f %7d" $unit $worst $total $count]
}

# The ten worst paths with their stages
report_checks -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $class_dir/paths_$tag.txt

# Each port class's worst path: where the clock reference and the capturing or launching clock
# arrive. An input's budget counts from its reference register's clock pin, derated late, and the
# capturing register's clock is derated early, so the pair's difference is the share of the insertion
# delay in the port path.
proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
proc clock_delays {file} {
  set report [read_file $file]
  # In each half of the report, the clock pin of the launching or reference register, against its edge
  set delays {}
  set edge ""
  set found 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      set edge $time
      set found 0
    } elseif {!$found && $edge ne "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+\S+/(CLK|clk0|clk1) \(} $line -> time]} {
      lappend delays [expr {$time - $edge}]
      set found 1
    }
  }
  return $delays
}
set handle [open $class_dir/ports_$tag.txt w]
puts $handle "# worst path of each port group at $corner in $mode: slack, launch or reference clock pin arrival, capture or reference clock pin arrival, difference (ns), start, end"
set seen {}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack from to start end start_pin end_pin
  set port [expr {[string match "port *" $from] ? $from : ([string match "port *" $to] ? $to : "")}]
  if {$port eq "" || $port in $seen} continue
  lappend seen $port
  set file $class_dir/port_path_$tag.txt
  report_checks -path_delay $path_delay -from $start_pin -to $end_pin -format full_clock_expanded -digits 3 > $file
  set delays [clock_delays $file]
  if {[llength $delays] == 0 && [regexp {max_delay|min_delay} [read_file $file]]} {
    # A bound that ignores clock latency has no clock on either side
    puts $handle [format "%8.3f %7s %7s %7s  %s -> %s (delay bound)" $slack - - - $start $end]
    continue
  }
  if {[llength $delays] != 2} {
    error "port path $start -> $end: [llength $delays] register clock pins in its report, not 2"
  }
  lassign $delays launch capture
  puts $handle [format "%8.3f %7.3f %7.3f %7.3f  %s -> %s" $slack $launch $capture [expr {$launch - $capture}] $start $end]
}
close $handle
say "port groups: [llength $seen], in ports_$tag.txt"
