# Trial s2 (runs/clock_structure_flow.rst, The outline): a trunk from the
# clk pin to the H-tree's root that keeps clear of the macro rows, with a
# repeater at each corner. Not sourced by the flow. To try it, source this
# file after flow/cts/regional_tree.tcl in the pre-tree hook and, in
# regional_tree::build, replace the trunk's wire with:
#
#   set middle [outside_rows [clear_point CENTRE]]
#   set arrived [trunk $entry $start $middle]
#
# and add to the namespace: trunk_grid 10, trunk_bend 20, trunk_segment 1000.

namespace eval ::regional_tree {
  variable trunk_grid 10
  variable trunk_bend 20
  variable trunk_segment 1000
}

# Boxes of the macro rows (as barrier_rows merges them) with a margin: the
# trunk keeps out of them, channels between a row's macros included, since
# those are full at global routing
proc ::regional_tree::row_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    set merged 0
    set index 0
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      set overlap [expr {min($y1, $ry1) - max($y0, $ry0)}]
      if {$overlap > 0.5 * min($y1 - $y0, $ry1 - $ry0) && $x0 - $rx1 < [dbu 100]} {
        lset rows $index [list $rx0 [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
        set merged 1
        break
      }
      incr index
    }
    if {!$merged} { lappend rows $box }
  }
  return [lmap row $rows { lassign $row x0 y0 x1 y1; list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] }]
}

# The trunk's path from the pin to the root on a grid of trunk_grid um, clear
# of the macro rows: fewest bends among the shortest, by a search that
# charges trunk_bend grid steps for a bend. Returns the corner points.
proc ::regional_tree::trunk_path {from to} {
  variable trunk_grid
  variable trunk_bend
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [dbu $trunk_grid]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0) / $step + 1}]
  set rows [expr {([$core yMax] - $y0) / $step + 1}]
  set blocked {}
  # the keep-out's routing blockages too
  set boxes [row_boxes [dbu 20]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - [dbu 20]}] [expr {[$box yMin] - [dbu 20]}] [expr {[$box xMax] + [dbu 20]}] [expr {[$box yMax] + [dbu 20]}]]
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    for {set c [expr {max(0, ($bx0 - $x0) / $step)}]} {$c <= min($columns - 1, ($bx1 - $x0) / $step)} {incr c} {
      for {set r [expr {max(0, ($by0 - $y0) / $step)}]} {$r <= min($rows - 1, ($by1 - $y0) / $step)} {incr r} {
        dict set blocked "$c,$r" 1
      }
    }
  }
  lassign $from fx fy
  lassign $to tx ty
  set start [list [expr {min($columns - 1, max(0, ($fx - $x0) / $step))}] [expr {min($rows - 1, max(0, ($fy - $y0) / $step))}]]
  set goal [list [expr {min($columns - 1, max(0, ($tx - $x0) / $step))}] [expr {min($rows - 1, max(0, ($ty - $y0) / $step))}]]
  dict unset blocked [join $start ,]
  dict unset blocked [join $goal ,]
  # states c,r,d with d the direction of arrival (0 east, 1 north, 2 west, 3 south, 4 none)
  set moves {{1 0} {0 1} {-1 0} {0 -1}}
  set best [dict create "[join $start ,],4" 0]
  set back [dict create]
  set buckets [dict create 0 [list [list {*}$start 4]]]
  set cost 0
  set found ""
  while {[dict size $buckets]} {
    if {![dict exists $buckets $cost]} { incr cost; continue }
    set queue [dict get $buckets $cost]
    dict unset buckets $cost
    foreach state $queue {
      lassign $state c r d
      if {[dict get $best "$c,$r,$d"] < $cost} continue
      if {"$c,$r" eq [join $goal ,]} { set found $state; break }
      for {set m 0} {$m < 4} {incr m} {
        lassign [lindex $moves $m] dc dr
        set nc [expr {$c + $dc}]
        set nr [expr {$r + $dr}]
        if {$nc < 0 || $nr < 0 || $nc >= $columns || $nr >= $rows || [dict exists $blocked "$nc,$nr"]} continue
        set next [expr {$cost + 1 + ($d != 4 && $d != $m ? $trunk_bend : 0)}]
        set key "$nc,$nr,$m"
        if {[dict exists $best $key] && [dict get $best $key] <= $next} continue
        dict set best $key $next
        dict set back $key "$c,$r,$d"
        dict lappend buckets $next [list $nc $nr $m]
      }
    }
    if {$found ne ""} break
    incr cost
  }
  if {$found eq ""} { error "no trunk path clear of the macro rows from ([um $fx], [um $fy]) to ([um $tx], [um $ty])" }
  # corners, from the pin to the root
  set cells {}
  set key [join $found ,]
  while {1} {
    lassign [split $key ,] c r d
    set cells [linsert $cells 0 [list $c $r $d]]
    if {![dict exists $back $key]} break
    set key [dict get $back $key]
  }
  set corners [list $from]
  for {set i 1} {$i < [llength $cells] - 1} {incr i} {
    if {[lindex $cells $i 2] != [lindex $cells [expr {$i + 1}] 2]} {
      lassign [lindex $cells $i] c r
      lappend corners [list [expr {$x0 + $c * $step + $step / 2}] [expr {$y0 + $r * $step + $step / 2}]]
    }
  }
  lappend corners $to
  return $corners
}

# A point inside a macro row's box (with the trunk's margin) moves to the
# box's nearest edge, a grid step outside it
proc ::regional_tree::outside_rows {point} {
  variable trunk_grid
  lassign $point x y
  set clearance [dbu [expr {$trunk_grid + 1}]]
  foreach box [row_boxes [dbu 20]] {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best ""
    foreach candidate [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y] \
                            [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]]] {
      lassign $candidate cx cy
      set cost [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
    }
    lassign $best - x y
  }
  return [list $x $y]
}

# The trunk along its path: a repeater at each corner and at most
# trunk_segment um apart along each leg
proc ::regional_tree::trunk {net from to} {
  variable buffer
  variable trunk_segment
  variable tree_count
  set points [trunk_path $from $to]
  puts "regional tree: trunk through [join [lmap point $points { format (%.0f,%.0f) [um [lindex $point 0]] [um [lindex $point 1]] }] { }] um"
  for {set leg 0} {$leg < [llength $points] - 1} {incr leg} {
    lassign [lindex $points $leg] ax ay
    lassign [lindex $points [expr {$leg + 1}]] bx by
    # legs between grid corners are straight up to a grid step: go across, then up
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set pieces [expr {max(1, int(ceil([um $length] / double($trunk_segment))))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set along [expr {$length * $piece / $pieces}]
      set dx [expr {abs($bx - $ax)}]
      if {$along <= $dx} {
        set point [list [expr {$ax + ($bx > $ax ? $along : -$along)}] $ay]
      } else {
        set rest [expr {$along - $dx}]
        set point [list $bx [expr {$ay + ($by > $ay ? $rest : -$rest)}]]
      }
      incr tree_count
      set net [new_buffer "clock_trunk_repeater_$tree_count" $buffer $net $point]
    }
    if {$leg < [llength $points] - 2} {
      incr tree_count
      set net [new_buffer "clock_trunk_repeater_$tree_count" $buffer $net [list $bx $by]]
    }
  }
  return $net
}

