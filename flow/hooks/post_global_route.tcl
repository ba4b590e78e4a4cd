# After global routing and the flow's repair: rebuffer chains longer than
# four go, and setup and hold are repaired again on the global routes
# without new rebuffering. The flow writes its database after this hook,
# and the detailed router takes the guides from that database.
source [file join [file dirname [file normalize [info script]]] rebuffer_chains.tcl]
set block [ord::get_db_block]
global_route -start_incremental
set removed [rebuffer_chains::remove $block 4]
global_route -end_incremental
if {$removed} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
