# After global routing and the flow's repair: rebuffer chains longer than
# four go, and so do the tree step's chain buffers on clock branches that the
# global routes made late (flow/cts/grt_unchain.tcl), inside an incremental
# global route so that their nets are routed again. No repair follows here:
# on cb9e294 repair_timing on the global routes after the bypass stopped
# with EST-0104 (inconsistent parasitics state), so the ECO on the routed
# database repairs what is left. The flow writes its database after this
# hook, and the detailed router takes the guides from that database.
source [file join [file dirname [file normalize [info script]]] rebuffer_chains.tcl]
source [file join [file dirname [file normalize [info script]]] .. cts balance.tcl]
source [file join [file dirname [file normalize [info script]]] .. cts grt_unchain.tcl]
set block [ord::get_db_block]

# Clock arrivals on the global routes, in the flow's constraints, whose port
# budgets follow the tree as after the tree step
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set sinks [clock_balance::sink_arrivals clk]
lassign [clock_balance::span $sinks] earliest latest
puts [format "clk on the global routes: %.3f to %.3f ns slow, median %.3f, 99th percentile %.3f" \
  [lindex $earliest 0] [lindex $latest 0] [lindex [clock_balance::quantile $sinks 0.5] 0] \
  [lindex [clock_balance::quantile $sinks 0.99] 0]]

global_route -start_incremental
rebuffer_chains::remove $block 4
# 0.12 ns: a chain buffer of the tree step at slow, as the tree step measures it
clock_balance::unchain_late [$block findNet clk] $sinks 0.12
global_route -end_incremental

estimate_parasitics -global_routing
set sinks [clock_balance::sink_arrivals clk]
lassign [clock_balance::span $sinks] earliest latest
puts [format "clk after the unchain: %.3f to %.3f ns slow, median %.3f, 99th percentile %.3f" \
  [lindex $earliest 0] [lindex $latest 0] [lindex [clock_balance::quantile $sinks 0.5] 0] \
  [lindex [clock_balance::quantile $sinks 0.99] 0]]
