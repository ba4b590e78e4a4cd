# Chains of the tree step taken out of branches that global routing made late
#
# The tree step balances on the placement estimate, which knows no macro. A
# clock net whose loads lie on both sides of a macro row is routed round the
# row, so its branch comes late once routed, and a chain that the tree step
# put on it for being early adds to the lateness (runs c6 and s2,
# runs/clock_structure_flow.rst). After global routing, on the global-route
# estimate, a chain buffer of the tree step goes where every sink below it
# stays at or after the median without it and the latest sink below it is
# after the 95th percentile. Buffers go one at a time from the top of the
# tree, each one's delay taken from the sinks below before the next is
# judged, and a buffer whose removal would give its input net more than
# eight loads stays.
#
# Trial s2u (runs/clock_structure_flow.rst): run from the post-global-route
# hook, it took s2's global-route spread from 0.662 to 0.539 ns, but s2u's
# routed extraction still spread 0.70 ns at slow; not in the flow. Needs
# flow/cts/balance.tcl; call it inside global_route -start_incremental and
# -end_incremental, on estimate_parasitics -global_routing.

proc ::clock_balance::earliest {net sinks} {
  variable earliest_memo
  set key [$net getId]
  if {[info exists earliest_memo($key)]} { return $earliest_memo($key) }
  set earliest 1e9
  foreach iterm [loads $net] {
    if {[dict exists $sinks [$iterm getId]]} {
      set below [lindex [dict get $sinks [$iterm getId]] 0]
    } elseif {[set child [tree_output [$iterm getInst]]] ne ""} {
      set below [earliest $child $sinks]
    } else {
      continue
    }
    set earliest [expr {min($earliest, $below)}]
  }
  set earliest_memo($key) $earliest
  return $earliest
}

proc ::clock_balance::is_chain_buffer {inst} {
  variable prefix
  return [expr {[string match "${prefix}_\[0-9\]*" [$inst getName]] &&
                [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc ::clock_balance::unchain_visit {net sinks floor late step removed} {
  variable unchained
  set again 1
  while {$again} {
    set again 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_chain_buffer $inst]} continue
      set output [tree_output $inst]
      if {$output eq ""} continue
      set first [expr {[earliest $output $sinks] - $removed}]
      set last [expr {[lindex [latest $output $sinks] 0] - $removed}]
      if {$first - $step < $floor || $last <= $late} continue
      if {[llength [loads $net]] - 1 + [llength [loads $output]] > 8} continue
      foreach load [loads $output] {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr unchained
      set removed [expr {$removed + $step}]
      set again 1
      break
    }
  }
  foreach iterm [loads $net] {
    set child [tree_output [$iterm getInst]]
    if {$child ne ""} { unchain_visit $child $sinks $floor $late $step $removed }
  }
}

# Returns the number of chain buffers taken out
proc ::clock_balance::unchain_late {root sinks step} {
  variable unchained
  variable latest_memo
  variable earliest_memo
  array unset latest_memo
  array unset earliest_memo
  set unchained 0
  set floor [lindex [quantile $sinks 0.5] 0]
  set late [lindex [quantile $sinks 0.95] 0]
  unchain_visit $root $sinks $floor $late $step 0.0
  puts [format "clock unchain: %d chain buffers taken out of branches after %.3f ns, none below %.3f ns" \
    $unchained $late $floor]
  return $unchained
}
