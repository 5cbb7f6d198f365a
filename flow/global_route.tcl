# Global routing

source flow/open.tcl
load_stage cts
set ::clock_tree_built 1
apply_dont_use
set_parasitics
set block [ord::get_db_block]

# Route
stage "global routing"
routing_resources
global_route -congestion_iterations 100 -congestion_report_file [report_file global_route_congestion.rpt] -verbose
stage "global routing finished without overflow"

# Timing with parasitics from the routes
# The constraints follow the parasitics, so that the port budgets' clock reference, the register
# nearest the mean clock arrival, is chosen from arrivals with the routes' wires.
estimate_parasitics -global_routing
read_constraints
slack_line "after global routing"

# Repair what the routes changed
# Each repair is legalized and its moved nets rerouted incrementally.
set hold_margin 0.1
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file global_route_congestion_design.rpt]
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
  stage "timing repair"
  estimate_parasitics -global_routing
  read_constraints
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file global_route_congestion_timing.rpt]
}
estimate_parasitics -global_routing
slack_line "after repair"

# Repair antennas with a margin on the ratio
stage "antenna repair"
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_antennas -report_file [report_file global_route_antennas.txt]
check_placement -verbose -report_file_name [report_file global_route_check_placement.txt]
stage "placement is legal"
global_connect
check_supply_pins
estimate_parasitics -global_routing
slack_line "after antenna repair"

# Reports
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > [report_file global_route_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > [report_file global_route_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file global_route_electrical.txt]
report_design_area

save_stage global_route
