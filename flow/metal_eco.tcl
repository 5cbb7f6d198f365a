# Metal-only ECO on the final database

# The late change mapped onto the spare types and wired to free spares of the base, so that only
# wires and vias change: no cell is added, moved, resized or removed, and fill stays.
source flow/open.tcl
source flow/advance.tcl
source flow/antennas.tcl
source flow/route_retry.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco_metal"}]
set new_netlist $::env(NEW_NETLIST)
set cell_limit 0
set eco_prefix metal_eco

# The spare types that the change maps onto (the island mix's gates in flow/config.tcl), the inverter
# of an inverted base net, and the late input that only selects between compares of registered state
# at the change's outputs (design review R39)
set spare_map_cells [lmap {master count} $spare_island { expr {[regexp {__(s?e?df|diode)} $master] ? [continue] : $master} }]
set spare_inverter sky130_fd_sc_hd__inv_2
set spare_select out_credit
set spare_select_cell sky130_fd_sc_hd__mux2_1
set patch_options [list --exclude "spare_*" --only-cells {*}$spare_map_cells --inverter $spare_inverter \
  --select {*}$spare_select --select-cell $spare_select_cell]
source flow/eco_start.tcl

# Spare gates and their tie nets are dont_touch, which also holds their connections: free them
# while the stage wires, and hold them again at its end
proc hold_spares {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![regexp {__s?e?df} [[$inst getMaster] getName]]} { $inst setDoNotTouch $flag }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} { $net setDoNotTouch $flag }
  }
}
hold_spares 0

# Free spares by master, with the clock port of each register
set free {}
set spare_clock {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  dict lappend free $master $inst
  if {[regexp {__s?e?df} $master]} { dict set spare_clock $inst [lindex [clock_port [[$inst findITerm CLK] getNet]] 0] }
}
stage "[::tcl::mathop::+ {*}[lmap {master insts} $free { llength $insts }]] spare cells of [dict size $free] types"

# The island tie net nearest a point, for inputs left open
set tie_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie$} [$inst getName]]} { lappend tie_nets [list [$inst getLocation] [[$inst findITerm LO] getNet]] }
}
proc nearest_low {x y} {
  set best ""
  foreach entry $::tie_nets {
    lassign [lindex $entry 0] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $entry 1]] }
  }
  lindex $best 1
}

# Take the free spare of a master nearest a point, for registers only on the given clock
# A spare register may take any drive of its kind, since the base flow's repair sizes some of them up
# for their scan links (in run spare-3, one of the two on ring_clk without reset is an sdfxtp_4).
proc take_spare {master x y {port ""}} {
  global free spare_clock
  set masters [list $master]
  if {$port ne ""} {
    regsub {_\d+$} $master {} family
    set masters [lmap name [dict keys $free] { expr {[regexp "^${family}_\\d+\$" $name] ? $name : [continue]} }]
  }
  set candidates {}
  foreach name $masters {
    if {[dict exists $free $name]} { lappend candidates {*}[dict get $free $name] }
  }
  if {![llength $candidates]} { error "no spare of $master" }
  set best ""
  foreach inst $candidates {
    if {$port ne "" && [dict get $spare_clock $inst] ne $port} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {$best eq ""} { error "no free spare of $master[expr {$port ne "" ? " on $port" : ""}]" }
  set inst [lindex $best 1]
  set taken [[$inst getMaster] getName]
  dict set free $taken [lsearch -all -inline -not -exact [dict get $free $taken] $inst]
  return $inst
}

# Read the patch
set handle [open $patch_file]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} { lappend lines [split $line " "] }
}
close $handle
set clock_ports {}
set equal_nets {}
foreach words $lines {
  if {[lindex $words 0] eq "clock"} { dict set clock_ports [lindex $words 1] [lindex $words 3] }
  if {[lindex $words 0] eq "base" && [llength $words] > 4} { dict set equal_nets [lrange $words 1 2] [lrange $words 3 end] }
}

# Give each new cell the free spare of its type nearest the patch's place for it
# A new register takes a spare register of its scan twin on its own clock, which already sits in a
# chain on a free-running leaf, so that its clock, scan input and scan enable stay as they are.
set assigned {}
set used {}
foreach words $lines {
  lassign $words kind name master_name x y
  if {$kind ni {cell flop}} continue
  set port ""
  if {$kind eq "flop"} {
    set master_name [regsub {__(e?df)} $master_name {__s\1}]
    set port [dict get $clock_ports $name]
  }
  set dbu_x [expr {round($x * $dbu)}]
  set dbu_y [expr {round($y * $dbu)}]
  set spare [take_spare $master_name $dbu_x $dbu_y $port]
  dict set assigned $name $spare
  lappend used $spare
}
stage "[dict size $assigned] new cells on spares"

# Free a spare's inputs from its island's ties
proc untie {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare_\d+_(low|high)$} [$net getName]]} {
      touch $net
      $iterm disconnect
    }
  }
}
foreach spare $used { untie $spare }

# A spare register's output already drives the next scan input, so the patch's net for it is that net
proc instance_of {name} {
  if {[dict exists $::assigned $name]} { return [dict get $::assigned $name] }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "the patch names instance $name, which the database lacks" }
  return $inst
}
set aliases {}
foreach words $lines {
  lassign $words kind name pin net_name
  if {$kind ne "net"} continue
  set iterm [[instance_of $name] findITerm $pin]
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set aliases $net_name [$iterm getNet] }
}
proc patch_net {name} {
  if {[dict exists $::aliases $name]} { return [dict get $::aliases $name] }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
  return $net
}

# Apply the connections
set released {}
foreach words $lines {
  switch -- [lindex $words 0] {
    cell - flop - clock {}
    release {
      lappend released [release_driver {*}[lrange $words 1 3]]
    }
    base - net {
      lassign $words kind name pin net_name
      set iterm [[instance_of $name] findITerm $pin]
      set net [expr {$kind eq "base" ? [net_named $net_name] : [patch_net $net_name]}]
      if {[$iterm getNet] ne $net} { attach $iterm $net }
    }
    reconnect {
      lassign $words kind name pin net_kind net_name
      attach [[instance_of $name] findITerm $pin] [expr {$net_kind eq "base" ? [net_named $net_name] : [patch_net $net_name]}]
    }
    default { error "unknown patch line: $words" }
  }
}
stage "patch applied, [llength $released] base drivers released"

# Base cells that drive nothing now stay in place, their inputs tied low by the nearest island
proc drives_nothing {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(s?e?df|s?dlclkp|dlx|conb|tap|fill|decap|diode)} [$master getName]]} { return 0 }
  if {[string match spare_* [$inst getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![regexp {__diode_} [[[$load getInst] getMaster] getName]]} { return 0 }
    }
    if {[llength [$net getBTerms]]} { return 0 }
  }
  return [expr {$outputs > 0}]
}
set idle {}
set pending $released
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $idle $inst] >= 0 || ![drives_nothing $inst]} continue
  lassign [$inst getLocation] x y
  set low [nearest_low $x $y]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      touch $net
      $iterm disconnect
      continue
    }
    set driver [$net getFirstOutput]
    attach $iterm $low
    if {$driver ne "NULL"} { lappend pending [$driver getInst] }
  }
  lappend idle $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
stage "[llength $idle] base cells left idle with their inputs tied"

# Take for each base input of a new cell the equal base net with a pin nearest the cell's spare
# The patch chose among equal base nets by the cell's place in the patch, before it had a spare: in
# run metal-trial-3 base nets gained loads up to 434 um from their own pins.
proc retap {} {
  set block [ord::get_db_block]
  set changed 0
  dict for {key names} $::equal_nets {
    lassign $key name pin
    set iterm [[instance_of $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]])} continue
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lassign [$other getAvgXY] found other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
      }
    }
    if {$best ne "" && [lindex $best 1] ne [$iterm getNet]} {
      attach $iterm [lindex $best 1]
      incr changed
    }
  }
  return $changed
}

# Timing with the new nets loaded by length, and the base nets that gain new loads by the wire to them
# The stage's estimate loaded only the new nets and read +1.34 ns where sign-off read -1.53 ns
# (run metal-trial-1): a base net's extracted wire does not reach its new loads. Each such net gets its
# extracted wire capacitance and new_wire_cap for each um of a tree that joins the new loads to the
# net's own pins. A load set on a net stands for its extracted wire in the delay calculation.
# A changed base net, with its load pins on the change's spares and its other pins, or nothing for a
# net of the patch, a tie net or a supply
proc base_net_loads {name used_names} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match ${::eco_prefix}_* $name]
      || [regexp {^spare_\d+_(low|high)$} $name]} { return {} }
  set loads {}
  set own {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $used_names [[$iterm getInst] getName]] >= 0} {
      lappend loads $iterm
    } else {
      lappend own $iterm
    }
  }
  list $net $loads $own
}
rename load_new_nets load_patch_nets
set base_wire {}
# The um of wire that joins new load pins to a net's own pins, each load in turn to the nearest pin
# that is joined already (a spanning tree grown from the own pins)
proc tree_detour {loads own} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set joined [lmap iterm $own { lrange [$iterm getAvgXY] 1 2 }]
  set waiting [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]
  if {![llength $joined]} { return 0.0 }
  set total 0.0
  while {[llength $waiting]} {
    set best ""
    for {set index 0} {$index < [llength $waiting]} {incr index} {
      lassign [lindex $waiting $index] x y
      foreach point $joined {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
      }
    }
    lassign $best distance index
    set total [expr {$total + $distance / double($dbu)}]
    lappend joined [lindex $waiting $index]
    set waiting [lreplace $waiting $index $index]
  }
  return $total
}
proc load_base_nets {quiet} {
  set scene [sta::find_scene slow]
  set used_names [lmap inst [dict values $::assigned] { $inst getName }]
  set count 0
  foreach name [dict keys $::touched] {
    set split [base_net_loads $name $used_names]
    if {![llength $split]} continue
    lassign $split net loads own
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$sta_net eq ""} continue
    if {![dict exists $::base_wire $name]} {
      if {![llength $loads]} continue
      dict set ::base_wire $name [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
    }
    set_load [expr {[dict get $::base_wire $name] + [tree_detour $loads $own] * $::new_wire_cap}] $sta_net
    incr count
  }
  if {!$quiet} { stage "$count base nets loaded with the wire to their new loads" }
}
proc load_new_nets {{quiet 0}} {
  load_patch_nets $quiet
  load_base_nets $quiet
}
read_new_wires
stage "[retap] base inputs of new cells moved to an equal base net nearer their spare"
load_new_nets
advance_slack "patched on spares, new wires loaded by length"

# Move each new gate to a free spare of its type nearer its connections
# The target is the middle of the loads of its output and the nearest pin of each input net.
proc connection_middle {inst} {
  set xs {}
  set ys {}
  lassign [$inst getLocation] here_x here_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^spare_\d+_(low|high)$} [$net getName]]} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} continue
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      continue
    }
    set nearest ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
    }
    if {$nearest ne ""} {
      lappend xs [lindex $nearest 1]
      lappend ys [lindex $nearest 2]
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
}

# Move a new cell's connections onto another spare of its function and tie the one it leaves
proc swap_spare {name new} {
  global assigned free
  set old [dict get $assigned $name]
  untie $new
  set pins {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] $net
    touch $net
    $iterm disconnect
  }
  foreach {pin net} $pins {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} { error "[$new getName] has no pin $pin" }
    $iterm connect $net
  }
  lassign [$old getLocation] x y
  set low [nearest_low $x $y]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
      touch $low
    }
  }
  dict set assigned $name $new
  set master [[$old getMaster] getName]
  dict lappend free $master $old
  set new_master [[$new getMaster] getName]
  dict set free $new_master [lsearch -all -inline -not -exact [dict get $free $new_master] $new]
}
proc place_gates {} {
  global assigned free dbu
  set moved 0
  dict for {name inst} $assigned {
    if {[regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    set target [connection_middle $inst]
    if {![llength $target]} continue
    lassign $target x y
    lassign [$inst getLocation] here_x here_y
    set master [[$inst getMaster] getName]
    set best ""
    foreach candidate [dict get $free $master] {
      lassign [$candidate getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
    }
    if {$best eq "" || [lindex $best 0] + 5 * $dbu >= abs($here_x - $x) + abs($here_y - $y)} continue
    swap_spare $name [lindex $best 1]
    incr moved
  }
  return $moved
}
for {set round 1} {$round <= 3} {incr round} {
  set moved [place_gates]
  set retapped [retap]
  load_new_nets
  advance_slack "spare placement $round, $moved gates moved to nearer spares, $retapped base inputs moved"
  if {$moved == 0 && $retapped == 0} break
}

# Move the new gates of the advance path onto spares nearer their path neighbours, of the same
# function and the same or a stronger drive, while the slack gains
# Each round tries, for every new gate on the worst path, the three free spares of each such type
# nearest the middle of the gate's driver and its load on the path, and keeps the best swap.
proc same_or_stronger {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return [list $master] }
  set found {}
  dict for {name insts} $::free {
    if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other >= $size && [llength $insts]} { lappend found $name }
  }
  return $found
}
proc advance_path_gates {} {
  set gates {}
  set path [find_timing_paths -to [advance_pins] -path_delay max -corner slow]
  set pins {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin ne "NULL"} { lappend pins $db_pin }
  }
  set previous ""
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set next [lindex $pins [expr {$index + 1}]]
    dict for {name spare} $::assigned {
      if {$spare ne $inst || $previous eq "" || $next eq ""} continue
      lassign [$previous getAvgXY] found x0 y0
      lassign [$next getAvgXY] found x1 y1
      lappend gates [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set previous $pin
  }
  return $gates
}
proc nearest_free {master x y count} {
  set ranked {}
  foreach inst [dict get $::free $master] {
    lassign [$inst getLocation] spare_x spare_y
    lappend ranked [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $inst]
  }
  lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}
for {set round 1} {$round <= 16} {incr round} {
  set before_slack [advance_worst_slack]
  set best ""
  foreach gate [advance_path_gates] {
    lassign $gate name x y
    set inst [dict get $assigned $name]
    foreach master [same_or_stronger [[$inst getMaster] getName]] {
      foreach candidate [nearest_free $master $x $y 3] {
        swap_spare $name $candidate
        load_new_nets 1
        set slack [advance_worst_slack]
        if {$best eq "" || $slack > [lindex $best 0]} { set best [list $slack $name $candidate] }
        swap_spare $name $inst
      }
    }
  }
  if {$best eq "" || [lindex $best 0] <= $before_slack + 0.005} break
  lassign $best slack name candidate
  swap_spare $name $candidate
  load_new_nets
  advance_slack "path spare $round: $name on [$candidate getName] ([[$candidate getMaster] getName])"
}

# Repeaters: a free spare buffer within buffer_reach um of a point, or else two free spare inverters
# there, one after the other
# A buffer farther than buffer_reach um from the loads that it is to drive would add more wire than
# it takes off: in run metal-trial-2 the repair took buffers up to 2.1 mm away. Each island holds one
# buffer, and in run metal-trial-5 the shields and repairs by the credit margin found none within
# reach for 13 base nets and 3 spare registers, which then broke the slew limit at sign-off, while
# its islands there kept free inverters.
set buffer_reach 30.0
set spare_buffer sky130_fd_sc_hd__buf_4
# Inverters for a repeater, with the um that rank each kind behind the true inverters: a spare nor2_2,
# whose B input stays tied low, inverts on its A input.
set spare_inverters {sky130_fd_sc_hd__inv_2 0 sky130_fd_sc_hd__inv_4 0 sky130_fd_sc_hd__nor2_2 15}
proc distance_to {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc nearest_inverters {x y count} {
  set ranked {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {master penalty} $::spare_inverters {
    if {![dict exists $::free $master]} continue
    foreach inst [dict get $::free $master] {
      lassign [$inst getLocation] spare_x spare_y
      lappend ranked [list [expr {abs($spare_x - $x) + abs($spare_y - $y) + round($penalty * $dbu)}] $inst]
    }
  }
  lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}
# Take a free spare for a repeater and free its A input from the island's tie; other inputs stay tied
proc take_instance {inst} {
  set master [[$inst getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  set iterm [$inst findITerm A]
  touch [$iterm getNet]
  $iterm disconnect
  return $inst
}
# A pair's second inverter, which drives the loads, is a true inverter; a nor2_2 serves only as the
# first, which drives the second alone (in run metal-trial-7 a nor2_2 that drove the loads read 1.2 to
# 2.0 ns).
proc take_repeater {x y {buffer_only 0}} {
  set buffer [lindex [nearest_free $::spare_buffer $x $y 1] 0]
  if {$buffer ne "" && [distance_to $buffer $x $y] <= $::buffer_reach} { return [list [take_instance $buffer]] }
  if {$buffer_only} { return {} }
  set driving ""
  foreach inst [nearest_inverters $x $y 40] {
    if {[distance_to $inst $x $y] > $::buffer_reach} break
    if {[regexp {__inv_} [[$inst getMaster] getName]]} { set driving $inst; break }
  }
  if {$driving eq ""} { return {} }
  lassign [$driving getLocation] driving_x driving_y
  set first ""
  foreach inst [nearest_inverters $driving_x $driving_y 2] {
    if {$inst ne $driving} { set first $inst; break }
  }
  if {$first eq "" || [distance_to $first $x $y] > $::buffer_reach} { return {} }
  list [take_instance $first] [take_instance $driving]
}
# Put a repeater between a net and some of its loads, and return the repeater's cells
proc insert_repeater {repeater net loads label} {
  global block eco_prefix assigned
  set input $net
  set index 0
  foreach inst $repeater {
    incr index
    set output [odb::dbNet_create $block ${eco_prefix}_net_${label}_$index]
    attach [$inst findITerm A] $input
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { attach $iterm $output }
    }
    dict set assigned ${eco_prefix}_${label}_$index $inst
    set input $output
  }
  foreach iterm $loads { attach $iterm $input }
  return $repeater
}
proc repeater_names {repeater} { join [lmap inst $repeater { $inst getName }] " and " }

# Repair slew, worst net first: a base net that drives new loads gets a repeater by those loads; a new
# gate a stronger spare of its function within 30 um, or else a repeater by the gate, which then drives
# the gate's loads; a spare register, which keeps its spare on its clock's leaf and in its chain, a
# repeater by it.
# In run metal-trial-1 an o21ai_0 drove a spare 200 um away with 45 fF at 2.44 ns of slew, and the
# slow edges took the advance decision from registered state to -1.53 ns. In run metal-trial-5 the
# stage's slew estimate was within 0.1 ns of sign-off on the worst nets, and buffers taken for base
# nets whose new loads lay over 20 um away but whose slew was low gained no estimated slack and left
# none for the nets over the limit. The stage repairs nets whose estimate is over new_slew_limit, 0.1 ns
# below the limit of sign-off.
set new_slew_limit 0.4
proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
# Nets over the limit, worst first: slew, kind (base or new), net, and the new cell that drives a new net
proc slow_nets {} {
  set found {}
  set used_names [lmap inst [dict values $::assigned] { $inst getName }]
  foreach name [dict keys $::touched] {
    set split [base_net_loads $name $used_names]
    if {![llength $split]} continue
    lassign $split net loads own
    set driver [$net getFirstOutput]
    if {![llength $loads] || $driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} continue
    if {[dict exists $::shielded $name]} continue
    set slew [net_slew $net]
    if {$slew > $::new_slew_limit} { lappend found [list $slew base $net ""] }
  }
  # A repeater's output is not repaired again: a repeater of a repeater added only wire in run
  # metal-trial-7.
  dict for {name inst} $::assigned {
    if {[regexp "^${::eco_prefix}_(shield|buffer)_" $name]} continue
    set net [gate_output $inst]
    if {$net eq "NULL"} continue
    set slew [net_slew $net]
    if {$slew > $::new_slew_limit} { lappend found [list $slew new $net $name] }
  }
  lsort -real -decreasing -index 0 $found
}
set shields 0
set buffers 0
set shielded {}
# The first round takes repeaters within 30 um, which the worst nets use up by the credit margin; the
# later rounds reach 45 um.
for {set round 1} {$round <= 3} {incr round} {
  set repaired 0
  set buffer_reach [expr {$round == 1 ? 30.0 : 45.0}]
  foreach entry [slow_nets] {
    lassign $entry estimate kind net name
    set slew [net_slew $net]
    if {$slew <= $new_slew_limit} continue
    if {$kind eq "base"} {
      set used_names [lmap inst [dict values $assigned] { $inst getName }]
      lassign [base_net_loads [$net getName] $used_names] net loads own
      if {![llength $loads]} continue
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set load_x [expr {$sum_x / [llength $loads]}]
      set load_y [expr {$sum_y / [llength $loads]}]
      # Loads far from the net's own pins get the repeater where the net would reach them, so that the
      # base driver keeps a short net: in run metal-trial-6 a repeater by loads 321 um away left the
      # base net at 1.03 ns.
      set tap {}
      foreach iterm $own {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {![llength $tap] || $distance < [lindex $tap 0]} { set tap [list $distance $x $y] }
      }
      # There only a buffer serves, since the repeater then drives the long wire.
      set repeater {}
      if {[llength $tap] && [lindex $tap 0] > 2 * $buffer_reach * $dbu} { set repeater [take_repeater {*}[lrange $tap 1 2] 1] }
      if {![llength $repeater]} { set repeater [take_repeater $load_x $load_y] }
      if {![llength $repeater]} {
        stage [format "slew: base net %s at %.3f ns with %d new loads, no repeater within %.0f um" [$net getName] $slew [llength $loads] $buffer_reach]
        continue
      }
      incr shields
      dict set shielded [$net getName] 1
      insert_repeater $repeater $net $loads shield_$shields
      load_new_nets 1
      stage [format "slew: base net %s at %.3f ns keeps %d new loads behind %s, now %.3f ns" [$net getName] $slew [llength $loads] \
        [repeater_names $repeater] [net_slew $net]]
      incr repaired
      continue
    }
    set inst [dict get $assigned $name]
    lassign [$inst getLocation] x y
    set stronger {}
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
      set stronger [lsearch -all -inline -not -exact [same_or_stronger [[$inst getMaster] getName]] [[$inst getMaster] getName]]
    }
    set done 0
    foreach master $stronger {
      set candidate [lindex [nearest_free $master $x $y 1] 0]
      if {$candidate eq ""} continue
      lassign [$candidate getLocation] spare_x spare_y
      if {abs($spare_x - $x) + abs($spare_y - $y) > 30 * $dbu} continue
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $candidate]
      swap_spare $name $candidate
      load_new_nets 1
      stage [format "slew: %s from %.3f ns on %s to %.3f ns on %s" $name $slew [$inst getName] [net_slew [gate_output $candidate]] [$candidate getName]]
      set done 1
      break
    }
    if {$done} { incr repaired; continue }
    set repeater [take_repeater $x $y]
    if {![llength $repeater]} {
      stage [format "slew: %s at %.3f ns, no stronger spare within 30 um and no repeater within %.0f um" $name $slew $buffer_reach]
      continue
    }
    incr buffers
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getInst] ne $inst ? $iterm : [continue]} }]
    insert_repeater $repeater $net $loads buffer_$buffers
    load_new_nets 1
    stage [format "slew: %s at %.3f ns drives %s, %.0f um away, now %.3f ns" $name $slew [repeater_names $repeater] \
      [distance_to [lindex $repeater 0] $x $y] [net_slew $net]]
    incr repaired
  }
  load_new_nets
  advance_slack "slew repair $round, $repaired nets repaired, [llength [slow_nets]] over $new_slew_limit ns"
  if {$repaired == 0} break
}

# Record the spares used, by type, with their distance from the cells that they serve
set handle [open [eco_report metal_eco_spares.txt] w]
puts $handle "# Spares that the metal-only ECO uses, written by flow/metal_eco.tcl: patch cell, spare, master, x, y (um), distance to its connections' middle (um)"
dict for {name inst} $assigned {
  lassign [$inst getLocation] x y
  set target [connection_middle $inst]
  set distance [expr {[llength $target] ? (abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)) / double($dbu) : 0.0}]
  puts $handle [format "%s %s %s %.2f %.2f %.1f" $name [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $handle
global_connect

# Route the changed nets again, every cell fixed
take_touched_wires
global_route -end_incremental
route_detail [eco_report metal_eco_drc.rpt]

# Repair antennas with a spare diode by each gate pin that the report finds in violation, and route
# the net again
# A diode helps only near the gate that it guards: in run metal-trial-1 diodes by the middle of a net's
# loads, 34 and 50 um from the violating input, left it in violation.
proc violating_pins {report} {
  set handle [open $report]
  set net ""
  set pin ""
  set found {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} { dict set found $net $pin 1 }
  }
  close $handle
  return $found
}
proc repair_with_spare_diodes {report} {
  global dbu diode_cell
  set found [violating_pins $report]
  if {![dict size $found]} { error "the antenna report $report names no violating pin" }
  global_route -start_incremental
  dict for {name pins} $found {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "the antenna report names net $name, which the database lacks" }
    foreach pin [dict keys $pins] {
      set slash [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "the antenna report names pin $pin, whose cell the database lacks" }
      lassign [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getAvgXY] ok x y
      set diode [take_spare $diode_cell $x $y]
      lassign [$diode getLocation] diode_x diode_y
      [$diode findITerm DIODE] connect $net
      stage [format "antenna: %s at %s takes %s, %.0f um away" $name $pin [$diode getName] \
        [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double($dbu)}]]
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
}
antenna_rounds 4 [eco_report metal_eco_antennas_%d.txt] repair_with_spare_diodes \
  {route_detail [eco_report metal_eco_drc.rpt]}

# Nothing but wires may differ from the base
set changes [count_changes [eco_report metal_eco_cells.txt]]
dict for {kind names} $changes {
  if {[llength $names]} { error "the metal-only ECO changed cells: [llength $names] $kind, see [eco_report metal_eco_cells.txt]" }
}
lassign [inventory] - fill_after
if {$fill_after != $fill_before} { error "the metal-only ECO changed the fill, $fill_before cells before and $fill_after after" }
check_placement -verbose -report_file_name [eco_report metal_eco_check_placement.txt]
check_supply_pins

# The crossing entries of the ring's offer bits, which now stand on spare registers
set offers {}
dict for {name inst} $assigned {
  if {[string match u_ring.offer* [string map {\\ {}} $name]]} { lappend offers "\"[$inst getName]\"" }
}
set handle [open $eco_dir/crossing.toml w]
puts $handle "# Crossing of the ring's offer register, written by flow/metal_eco.tcl from the spares that it uses"
puts $handle "\[\[crossing\]\]"
puts $handle "scheme = \"qualified\""
puts $handle "from = \[\"u_ring.offer*\", [join $offers {, }]\]"
puts $handle "reason = \"The offer register, the reserved field's two bits on spare registers included, has no reset and is loaded only while req is low and the ring sees ack low, so it holds from before req rises until the ring sees ack; the core loads it into its staged settings only on the synchronized req\""
close $handle
stage "[llength $offers] offer bits on spare registers written to $eco_dir/crossing.toml"

# Write the final database and its DEF, with the spares held again
hold_spares 1
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
stage "saved $eco_dir/final.odb and final.def"
