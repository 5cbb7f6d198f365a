# Common session setup

source flow/config.tcl
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

proc stage {text} { puts "\[[file rootname [file tail [info script]]]\] $text"; flush stdout }

# Read the kit, the SRAM copies and both timing corners
proc read_views {} {
  global tech_lef cell_lef sram_lefs lib_slow lib_fast sram_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs { read_lef $lef }
  define_corners slow fast
  read_liberty -corner slow $lib_slow
  read_liberty -corner fast $lib_fast
  foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc load_stage {name} {
  global build_dir
  read_views
  read_db $build_dir/$name.odb
  stage "loaded $name.odb"
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  stage "saved $name.odb"
}

# Make every query in the constraints fail when a pattern matches nothing
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::strict::$command] ne ""} continue
    namespace eval ::strict {}
    rename ::$command ::strict::$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-of_objects" ni $options && "-quiet" ni $options} {
        foreach pattern $patterns {
          if {[llength [::strict::COMMAND -quiet {*}$options $pattern]] == 0} {
            error "COMMAND: '$pattern' matches nothing"
          }
        }
      }
      return [::strict::COMMAND {*}$args]
    }]
  }
}

# Read the constraints in a mode: flow (scan_en free), func or shift
proc read_constraints {{mode flow}} {
  global sdc_file
  set ::SIGNOFF_MODE $mode
  strict_queries
  read_sdc $sdc_file
  stage "constraints read in mode $mode"
}

# Extracted parasitics of a routed stage at both corners, then the constraints
# The constraints follow the wires, so that the port budgets' clock reference, the register nearest
# the mean clock arrival, is chosen from arrivals with the extracted wires.
proc read_extracted_timing {stage_name} {
  global build_dir
  foreach corner {slow fast} { read_spef -corner $corner $build_dir/${stage_name}_$corner.spef }
  set ::clock_tree_built 1
  read_constraints
}

# Wire parasitics for estimates, from the kit's extraction averages, scaled for each corner
# The scales are the ratios of total wire capacitance and resistance that the kit's maximum and
# minimum rules give against its nominal rules on the routed database of run release-5, so that
# repair before routing sees the slow corner's heavier wires.
proc set_parasitics {{scales {slow 1.073 1.160 fast 0.898 0.887}}} {
  set layers {
    li1 1.499e-04 7.176e-02
    met1 1.72375e-04 8.929e-04
    met2 1.36233e-04 8.929e-04
    met3 2.14962e-04 1.567e-04
    met4 1.48128e-04 1.567e-04
    met5 1.54087e-04 1.781e-05
  }
  foreach {corner cap_scale res_scale} $scales {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer cap res} $layers {
      set_layer_rc {*}$scene -layer $layer -capacitance [expr {$cap * $cap_scale}] -resistance [expr {$res * $res_scale}]
    }
    foreach {via res} {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.00580e-3} {
      set_layer_rc {*}$scene -via $via -resistance $res
    }
    set_wire_rc {*}$scene -signal -layer met2
    set_wire_rc {*}$scene -clock -layer met3
  }
  set layers "[lindex $::signal_layers 0]-[lindex $::signal_layers end]"
  set_routing_layers -signal $layers -clock $layers
}

# Routing resources for global routing
# Signals stay on met1 to met4, which leaves met5 to the grid. Lower layers lose more of their
# capacity, which keeps pin access clear around the cells and speeds up detailed routing.
proc routing_resources {} {
  foreach {layer adjustment} {met1 0.45 met2 0.2 met3 0.1 met4 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Keep cells that no stage may use
proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use { set_dont_use [get_lib_cells -quiet */$pattern] }
}

# Fail on any endpoint without a constraint
# Scan inputs of flip-flops that wait for their chain have no net yet, and are counted apart.
proc require_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set unconstrained {}
  set unstitched 0
  set spare 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL" && [regexp {/SC[DE]$} $name]} {
      incr unstitched
    } elseif {[regexp {^spare_\d+_s?df\w+/(D|RESET_B)$} $name]} {
      incr spare
    } else {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    puts [join [lrange $unconstrained 0 19] "\n"]
    error "[llength $unconstrained] unconstrained endpoints, see $report"
  }
  stage "every endpoint is constrained, besides $unstitched scan inputs awaiting their chains and $spare tied inputs of spare registers"
}

# One line of worst slacks at both corners
proc slack_line {label} {
  stage [format "%s: setup slow %.3f ns (total %.3f), setup fast %.3f ns, hold fast %.3f ns (total %.3f), hold slow %.3f ns" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

proc report_file {name} {
  global build_dir
  return $build_dir/reports/$name
}

# Fail on a macro outside the core, off the manufacturing grid, unfixed, or closer than a channel to another
proc check_macros {} {
  global manufacturing_grid channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [expr {round($manufacturing_grid * $dbu)}]
  set gap [expr {round($channel * $dbu)}]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "[$inst getName] is not fixed"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + $gap && [$near xMin] < [$box xMax] + $gap &&
          [$box yMin] < [$near yMax] + $gap && [$near yMin] < [$box yMax] + $gap} {
        error "[$inst getName] is closer than $channel um to [$other getName]"
      }
    }
  }
  stage "[llength $macros] macros fixed inside the core, on grid, with channels of at least $channel um"
}

# Fail on any supply pin of an instance that is on no supply net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no supply net: [lrange $open 0 9]"
  }
  stage "every supply pin is on a supply net"
}
