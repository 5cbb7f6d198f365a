# Stage slack on a final database, with the constraints read after or before its extraction
#
# BUILD_DIR names the build folder, whose final.odb and final_{slow,fast}.spef are read; ORDER is
# "after" (the routed stages' order) or "before" (their order until run stage-order).
# openroad -exit scripts/stage_slack.tcl prints the stages' slack line and the registers chosen.

source flow/open.tcl
load_stage final
apply_dont_use
set_parasitics
switch $::env(ORDER) {
  after { read_extracted_timing final }
  before {
    set ::clock_tree_built 1
    read_constraints
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/final_$corner.spef }
  }
  default { error "ORDER is after or before" }
}
slack_line "constraints read $::env(ORDER) the extraction"
foreach key [lsort [array names ::clock_arrival::chosen]] { stage "clock reference $key" }
