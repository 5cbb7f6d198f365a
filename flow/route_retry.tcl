# Detailed route after an ECO

# Route, and where the router stops on a pin without an access point (DRT-1231), take the wires off
# that pin's net and route again, at most three times
# An ECO's detailed route stopped so in run spare-3, on a register's reset pin whose net the timing ECO
# had not touched. The router's messages go to a log beside the DRC report, where the pins are read.
proc route_detail {drc_report} {
  set log [file rootname $drc_report]_route.log
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -verbose 1]} message]} { return }
    if {![string match *DRT-1231* $message]} { error $message }
    set handle [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins]} { error "detailed route stopped with DRT-1231, and $log names no pin" }
    foreach {line name} $pins {
      set slash [string last / $name]
      set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]] }
      if {$inst eq "NULL"} { error "DRT-1231 names pin $name, whose cell the database lacks" }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      stage "route attempt $attempt: no access point on $name, the wires of [expr {$net eq "NULL" ? "no net" : [$net getName]}] taken off"
    }
  }
  error "detailed route still stops with DRT-1231 after three attempts, see $log"
}
