# Timing of a routed database in the functional mode, at the slow corner

source flow/open.tcl
source flow/advance.tcl
source flow/corner.tcl
set folder $::env(TIMING_DIR)

# Load one corner with its extraction ahead of the constraints, as sign-off times a corner
# The port budgets take their clock reference from the register nearest the mean clock arrival
# when the constraints are read. Read ahead of the extraction, they took a register whose late
# arrival with the extracted wires was 4.850 ns, against sign-off's 4.919 ns, and the advance slack
# of run release-9 read 0.069 ns above sign-off's in both revisions. With both corners loaded, the
# register is the one nearest the mean at both, which still left the ECO revision 0.7 ps off.
define_corners slow
set build_dir $folder
load_final_corner ss_100C_1v60
set ::clock_tree_built 1
read_constraints func

# Worst slacks and the advance decision, with the extracted wires
stage [format "%s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f) at ss_100C_1v60" $folder \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
advance_slack $folder
file mkdir $folder/reports
set report $folder/reports/advance_path.txt
report_checks -to [advance_pins] -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $report
stage "advance decision path written to $report"
