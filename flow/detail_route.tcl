# Detailed routing

source flow/open.tcl
source flow/antennas.tcl
load_stage global_route
set block [ord::get_db_block]

# Route
set layers "[lindex $signal_layers 0]-[lindex $signal_layers end]"
set_routing_layers -signal $layers -clock $layers
stage "detailed routing on $layers with $threads threads"
detailed_route -output_drc [report_file detail_route_drc.rpt] -verbose 1

# Repair antennas that the final wires still break, and route the diodes in
antenna_rounds 4 [report_file detail_route_antennas_%d.txt] repair_every_antenna \
  {detailed_route -output_drc [report_file detail_route_drc.rpt] -verbose 1}

# Count the router's markers
set violations 0
if {[file exists [report_file detail_route_drc.rpt]]} {
  set handle [open [report_file detail_route_drc.rpt]]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $handle
}
stage "$violations routing violations"

# Fill the rows
filler_placement $fill_cells
check_placement -verbose -report_file_name [report_file final_check_placement.txt]
stage "rows filled, placement is legal"

# Join the fill to the supplies
global_connect
check_supply_pins

save_stage route
