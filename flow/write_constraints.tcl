# The constraints as the timer holds them, in one mode, written out for comparison
#
# Reads a stage's database (BUILD_DIR, STAGE, default final), then SDC_FILE (default the flow's) in
# MODE, and writes them back with write_sdc to SDC_OUT, so that two versions of the constraints or
# two grades can be compared line by line.

source flow/open.tcl
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }
load_stage $stage_name
set ::clock_tree_built 1
read_constraints $::env(MODE)
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
# write_sdc leaves out case analysis: the worst slacks without parasitics stand for it and the rest
set handle [open $::env(SDC_OUT) a]
puts $handle [format "# worst setup %.6f ns, worst hold %.6f ns, without parasitics" [sta::worst_slack -max] [sta::worst_slack -min]]
close $handle
stage "wrote $::env(SDC_OUT) from $sdc_file in mode $::env(MODE)"
