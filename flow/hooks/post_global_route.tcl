# After global routing: clock balance on the routed clock wires, then repair

source [file join [file dirname [file normalize [info script]]] .. cts balance.tcl]

# The tree is balanced on the placement estimate after CTS. On run signoff-1
# clk spread 0.335 ns there and 0.953 ns once routed, because the clock wires
# came out longer on some branches than the estimate. Early branches get more
# chain buffers here, timed on the global routes, towards the latest sink.
# The stage reads the SDC as written after the tree, which lacks the arrival
# procedures of the flow's constraints, so those are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set clock_root [$block findNet clk]
set apb_mux [$block findInst u_clkrst/u_apb_clk_mux/u_cell]
if {$apb_mux eq "NULL"} {
  error "the APB clock mux is missing"
}
set apb_test_clock [$apb_mux findITerm A1]
clock_balance::resume


estimate_parasitics -global_routing
set apb_delay [clock_balance::apb_subtree $apb_mux]
# On the global routes of signoff-1 a new chain came out 0.24 to 0.28 ns
# slower than its buffers' delay at the slow corner, and within 0.01 ns at
# the fast corner, so the count allows for that once a chain.
set ::clock_balance::chain_extra {0.25 0.0}
set step {0.11 0.05}
foreach tolerance {0.1 0.08 0.08} corner {0 0 1} {
  set step [clock_balance::measured_step clk $step]
  set sinks [clock_balance::clk_sinks $apb_test_clock $apb_delay]
  lassign [clock_balance::span $sinks] earliest latest
  puts [format "clk sinks on global routes from %.3f to %.3f ns slow, %.3f to %.3f ns fast; chain buffer %.3f and %.3f ns" \
    [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1] {*}$step]
  global_route -start_incremental
  if {$corner == 0} {
    if {![info exists balance_target]} { set balance_target $latest }
    clock_balance::pass $clock_root $sinks $balance_target $tolerance $step 0 1e9
  } else {
    clock_balance::pass $clock_root $sinks $latest $tolerance $step 1 [expr {[lindex $balance_target 0] + 0.1}]
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
lassign [clock_balance::span [clock_balance::clk_sinks $apb_test_clock $apb_delay]] earliest latest
puts [format "clk after balancing on global routes: %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
  [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]

# Setup and hold again, since the chains move both. global_connect leaves the
# supply nets of the new buffers marked in the estimator, which only a
# placement estimate clears, and repair_timing otherwise stops (EST-0104).
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
