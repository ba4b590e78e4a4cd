# Clock structure of clk, built before the tree builder runs
#
# clk runs from its pin along a trunk to the core's centre and down one H-tree
# to a tap in each of columns x rows regions. Each tap drives a copy of every
# group gate with sinks in its region, one for each side of a macro row that
# crosses the region, and each group gate copy drives copies
# of its group's enable gates and buffers for its own registers, in parts of
# at most part_size registers. Every gate then drives a local tree of the
# same depth as the others of its tier, so that every register sees the same
# cells from the pin.

namespace eval ::regional_tree {
  variable columns 4
  variable rows 4
  variable buffer sg13g2_buf_16
  variable direct_buffer sg13g2_buf_4
  variable leaf_buffer sg13g2_buf_8
  variable leaf_span 120
  variable tie sg13g2_tielo
  variable segment 1000
  variable part_size 64
  variable part_span 450
  variable tree_count 0
  variable clones 0
  variable tree_nets {}
  variable side_ids {}
  variable min_side 16
}

proc ::regional_tree::um {value} { return [ord::dbu_to_microns $value] }
proc ::regional_tree::dbu {value} { return [ord::microns_to_dbu $value] }

proc ::regional_tree::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a pin lies: an SRAM's clock pin is on its edge, far from the macro's centre
proc ::regional_tree::pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  return [centre [$iterm getInst]]
}

proc ::regional_tree::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::regional_tree::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc ::regional_tree::is_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# Half perimeter of the box of some pins, in um
proc ::regional_tree::span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc ::regional_tree::mean_point {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Boxes that no clock cell may stand on: the SRAMs and the keep-out, with a halo
proc ::regional_tree::blocked_boxes {} {
  variable blocked
  if {[info exists blocked]} { return $blocked }
  set halo [dbu 4]
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $blocked
}

# A point on an SRAM or in the keep-out moves to the edge nearest to the
# loads it serves (or to itself), so that the legalizer does not put the
# cells of one path on alternate sides of a macro
proc ::regional_tree::clear_point {point {loads {}}} {
  lassign $point x y
  foreach box [blocked_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best ""
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      set cost [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[llength $loads]} {
        set cost 0
        foreach iterm $loads {
          lassign [pin_point $iterm] lx ly
          set cost [expr {$cost + abs($cx - $lx) + abs($cy - $ly)}]
        }
      }
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
    }
    lassign $best - x y
  }
  return [list $x $y]
}

# A point on an SRAM or in the keep-out moves to the edge nearest to the
# point toward
proc ::regional_tree::clear_point_toward {point toward} {
  lassign $point x y
  lassign $toward tx ty
  foreach box [blocked_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best ""
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      set cost [expr {abs($cx - $tx) + abs($cy - $ty)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
    }
    lassign $best - x y
  }
  return [list $x $y]
}

proc ::regional_tree::place {inst point {loads {}}} {
  set master [$inst getMaster]
  lassign [clear_point $point $loads] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc ::regional_tree::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc ::regional_tree::new_buffer {name master_name input point {loads {}}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [new_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place $inst $point $loads
  return $output
}

proc ::regional_tree::move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Copy of a clock gate: same enables, a tie cell of its own where the test
# enable is tied, clock from the given net
proc ::regional_tree::clone_gate {gate suffix clock point {loads {}}} {
  variable tie
  variable clones
  set block [ord::get_db_block]
  set name "[$gate getName]_$suffix"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    set source [driver $net]
    if {$source ne "" && [[[$source getInst] getMaster] getName] eq $tie} {
      set tie_inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie] "${name}_tie"]
      set net [odb::dbNet_create $block "${name}_tie_net"]
      [$tie_inst findITerm L_LO] connect $net
      lassign $point x y
      place $tie_inst [list $x [expr {$y + [dbu 3.78]}]]
    }
    [$copy findITerm $pin] connect $net
  }
  [$copy findITerm CLK] connect $clock
  set output [new_net "${name}_net"]
  [$copy findITerm GCLK] connect $output
  place $copy $point $loads
  incr clones
  return $copy
}

# A wire from a point to another with repeaters no more than segment apart,
# horizontal leg first; returns the net that arrives
proc ::regional_tree::wire {net from to prefix} {
  variable buffer
  variable segment
  variable tree_count
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {int(ceil([um $length] / double($segment)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {$length * $piece / $pieces}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set rest [expr {$along - $dx}]
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
    incr tree_count
    set net [new_buffer "${prefix}_repeater_$tree_count" $buffer $net $point]
  }
  return $net
}

# H-tree over a box of regions, split along the longer side of the regions' grid
proc ::regional_tree::htree {net point first_column first_row columns rows} {
  variable buffer
  variable tree_count
  variable region_box
  variable region_sinks
  set block [ord::get_db_block]
  set taps {}
  if {$columns == 1 && $rows == 1} {
    set key "$first_column,$first_row"
    if {![dict exists $region_sinks $key]} { return {} }
    set tap [mean_point [dict get $region_sinks $key]]
    set net [wire $net $point $tap clock_tree]
    set output [new_buffer "clock_tap_${first_column}_$first_row" $buffer $net $tap]
    # A tap whose point falls on an SRAM goes to the macro's edge nearest to
    # the H-tree branch that feeds it, so that no H-tree net crosses a macro
    # row and only the tap's nets to the far zone's gate copies do
    # (runs/tap_placement.rst)
    set inst [[ord::get_db_block] findInst "clock_tap_${first_column}_$first_row"]
    lassign [clear_point_toward $tap $point] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    return [list $key $output]
  }
  if {$columns >= $rows} {
    set half [expr {$columns / 2}]
    set halves [list [list $first_column $first_row $half $rows] [list [expr {$first_column + $half}] $first_row $half $rows]]
  } else {
    set half [expr {$rows / 2}]
    set halves [list [list $first_column $first_row $columns $half] [list $first_column [expr {$first_row + $half}] $columns $half]]
  }
  foreach part $halves {
    lassign $part column row width height
    set holds 0
    for {set c $column} {$c < $column + $width} {incr c} {
      for {set r $row} {$r < $row + $height} {incr r} {
        if {[dict exists $region_sinks "$c,$r"]} { set holds 1 }
      }
    }
    if {!$holds} continue
    lassign [dict get $region_box "$column,$row"] x0 y0
    lassign [dict get $region_box "[expr {$column + $width - 1}],[expr {$row + $height - 1}]"] - - x1 y1
    set branch [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$width == 1 && $height == 1} {
      lappend taps {*}[htree $net $point $column $row 1 1]
      continue
    }
    set arrived [wire $net $point $branch clock_tree]
    incr tree_count
    set output [new_buffer "clock_tree_branch_$tree_count" $buffer $arrived $branch]
    lappend taps {*}[htree $output $branch $column $row $width $height]
  }
  return $taps
}

proc ::regional_tree::region_of {iterm} {
  variable core_box
  variable columns
  variable rows
  lassign $core_box x0 y0 width height
  lassign [pin_point $iterm] x y
  set c [expr {min(max(int(($x - $x0) / $width), 0), $columns - 1)}]
  set r [expr {min(max(int(($y - $y0) / $height), 0), $rows - 1)}]
  return "$c,$r"
}

# Rows of macros that a clock net should not cross upright. Over an SRAM
# only Metal5, which runs across, is free, so an upright crossing goes round
# the row's end or through a crowded channel between its macros: on run c6 a
# local net whose loads stood 316 um apart on both sides of the upper lane
# bank row routed 1,953 um, and its leaves came 0.4 ns late. Macros whose
# heights overlap by half and whose gap is under 100 um form one row, cut at
# its middle.
proc ::regional_tree::barrier_rows {} {
  variable barriers
  if {[info exists barriers]} { return $barriers }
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
  set barriers {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    lappend barriers [list $x0 $x1 [expr {($y0 + $y1) / 2}]]
    puts [format "regional tree: macro row from %.1f to %.1f um, cut at y %.1f um" [um $x0] [um $x1] [um [expr {($y0 + $y1) / 2}]]]
  }
  return $barriers
}

# The side of each macro row that a pin lies on: n or s where the row spans
# the pin's x, else x
proc ::regional_tree::sides {iterm} {
  lassign [pin_point $iterm] x y
  set key ""
  foreach row [barrier_rows] {
    lassign $row x0 x1 cut
    append key [expr {$x < $x0 || $x > $x1 ? "x" : ($y > $cut ? "n" : "s")}]
  }
  return $key
}

# The macro rows that cut a region: those with at least min_side of the
# region's sinks on each side, within the row's span
proc ::regional_tree::find_cuts {region_sinks} {
  variable cuts
  variable min_side
  set cuts {}
  dict for {region iterms} $region_sinks {
    set counts {}
    foreach iterm $iterms {
      set index 0
      foreach side [split [sides $iterm] ""] {
        dict incr counts "$index,$side"
        incr index
      }
    }
    set cutting {}
    for {set index 0} {$index < [llength [barrier_rows]]} {incr index} {
      if {[dict exists $counts "$index,n"] && [dict exists $counts "$index,s"] &&
          [dict get $counts "$index,n"] >= $min_side && [dict get $counts "$index,s"] >= $min_side} {
        lappend cutting $index
        lassign [lindex [barrier_rows] $index] x0 x1 cut
        puts [format "regional tree: region %s cut at y %.1f um (%d sinks north, %d south)" \
          $region [um $cut] [dict get $counts "$index,n"] [dict get $counts "$index,s"]]
      }
    }
    dict set cuts $region $cutting
  }
}

# A region's sinks on one side of every macro row that cuts it: gate copies,
# parts and local trees are drawn within one zone, so that no net below a
# tap crosses a macro row. A sink beside a row's end takes the side of the
# row's cut line.
proc ::regional_tree::zone_of {iterm} {
  variable cuts
  variable side_ids
  set region [region_of $iterm]
  lassign [pin_point $iterm] x y
  set key ""
  foreach index [dict get $cuts $region] {
    lassign [lindex [barrier_rows] $index] x0 x1 cut
    append key [expr {$y > $cut ? "n" : "s"}]
  }
  if {![dict exists $side_ids $key]} { dict set side_ids $key [dict size $side_ids] }
  return "$region,[dict get $side_ids $key]"
}

# Parts of at most part_size sinks within part_span (half perimeter), halved
# along the longer side until both hold
proc ::regional_tree::compact_parts {iterms} {
  variable part_size
  variable part_span
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $part_size && [span $iterms] <= $part_span)} {
    return [list $iterms]
  }
  set parts {}
  foreach half [split_parts $iterms 2] {
    lappend parts {*}[compact_parts $half]
  }
  return $parts
}

proc ::regional_tree::largest {counts} {
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

proc ::regional_tree::build {} {
  variable columns
  variable rows
  variable buffer
  variable direct_buffer
  variable region_box
  variable region_sinks
  variable core_box
  variable tree_nets
  variable clones
  variable tree_count
  set block [ord::get_db_block]

  # Regions of the core
  set core [$block getCoreArea]
  set width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  set core_box [list [$core xMin] [$core yMin] $width $height]
  set region_box {}
  for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
      dict set region_box "$c,$r" [list [expr {round([$core xMin] + $c * $width)}] [expr {round([$core yMin] + $r * $height)}] \
        [expr {round([$core xMin] + ($c + 1) * $width)}] [expr {round([$core yMin] + ($r + 1) * $height)}]]
    }
  }

  # Group gates on clk; the phase counter is the rest
  set clock_net [[$block findBTerm clk] getNet]
  set group_gates {}
  set clock_sinks {}
  foreach iterm [loads $clock_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] && [regexp {g_group\\?\[(\d)\\?\]} [$inst getName] -> group]} {
      dict set group_gates $group $inst
    } else {
      lappend clock_sinks $iterm
    }
  }
  if {[dict size $group_gates] != 4} { error "found [dict size $group_gates] group clock gates on clk, the design has 4" }

  # Sinks by group and zone (region and side of the macro rows): direct ones
  # keyed {group zone}, behind an enable gate keyed {group gate zone}
  set direct {}
  set gated {}
  set region_sinks {}
  set grouped {}
  dict for {group gate} $group_gates {
    foreach iterm [loads [[$gate findITerm GCLK] getNet]] {
      set inst [$iterm getInst]
      if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        foreach sink [loads [[$inst findITerm GCLK] getNet]] {
          lappend grouped [list $group [$inst getName] $sink]
          dict lappend region_sinks [region_of $sink] $sink
        }
      } else {
        lappend grouped [list $group "" $iterm]
        dict lappend region_sinks [region_of $iterm] $iterm
      }
    }
  }
  foreach iterm $clock_sinks {
    dict lappend region_sinks [region_of $iterm] $iterm
  }
  find_cuts $region_sinks
  foreach entry $grouped {
    lassign $entry group name iterm
    if {$name eq ""} {
      dict lappend direct [list $group [zone_of $iterm]] $iterm
    } else {
      dict lappend gated [list $group $name [zone_of $iterm]] $iterm
    }
  }

  # Trunk from the pin to the centre, then the H-tree
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + [dbu 10]}]]
  set entry [new_buffer clock_trunk_entry $buffer $clock_net $start]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set arrived [wire $entry $start $middle clock_trunk]
  set root [new_buffer clock_tree_root $buffer $arrived $middle]
  set taps [htree $root $middle 0 0 $columns $rows]

  # Largest zone of each group and of each enable gate
  set group_counts {}
  set enable_counts {}
  dict for {key iterms} $direct {
    lassign $key group region
    dict update group_counts $group counts { dict incr counts $region [llength $iterms] }
  }
  dict for {key iterms} $gated {
    lassign $key group name region
    dict update group_counts $group counts { dict incr counts $region [llength $iterms] }
    dict update enable_counts $name counts { dict incr counts $region [llength $iterms] }
  }

  # Gates at each tap
  set tree_nets {}
  set enable_nets {}
  dict for {group gate} $group_gates {
    set main [largest [dict get $group_counts $group]]
    dict for {region count} [dict get $group_counts $group] {
      set tap_net [dict get $taps [join [lrange [split $region ,] 0 1] ,]]
      set sinks {}
      if {[dict exists $direct [list $group $region]]} { lappend sinks {*}[dict get $direct [list $group $region]] }
      dict for {key iterms} $gated {
        if {[lindex $key 0] == $group && [lindex $key 2] eq $region} { lappend sinks {*}$iterms }
      }
      set point [mean_point $sinks]
      set suffix "region[string map {, _} $region]"
      if {$region eq $main} {
        set copy $gate
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $tap_net
        place $gate $point $sinks
      } else {
        set copy [clone_gate $gate $suffix $tap_net $point $sinks]
      }
      set group_net [[$copy findITerm GCLK] getNet]
      lappend tree_nets $group_net

      # The group's own registers behind buffers, and the enable gates, each
      # copy taking at most part_size registers, so that two buffer levels
      # reach them and the gate's clock comes as late as the tree allows
      if {[dict exists $direct [list $group $region]]} {
        set iterms [dict get $direct [list $group $region]]
        set index 0
        foreach part [compact_parts $iterms] {
          incr tree_count
          incr index
          set net [new_buffer "clock_group${group}_direct_${suffix}_$index" $direct_buffer $group_net [mean_point $part] $part]
          move_loads $part $net
          lappend tree_nets $net
        }
      }

      # the original enable gate takes the first part in the region with most of its sinks
      dict for {key iterms} $gated {
        lassign $key key_group name key_region
        if {$key_group != $group || $key_region ne $region} continue
        set enable [$block findInst $name]
        set index 0
        foreach part [compact_parts $iterms] {
          incr index
          if {$region eq [largest [dict get $enable_counts $name]] && $index == 1} {
            [$enable findITerm CLK] disconnect
            [$enable findITerm CLK] connect $group_net
            place $enable [mean_point $part] $part
            set net [[$enable findITerm GCLK] getNet]
          } else {
            set copy_enable [clone_gate $enable ${suffix}_$index $group_net [mean_point $part] $part]
            set net [[$copy_enable findITerm GCLK] getNet]
          }
          move_loads $part $net
          lappend tree_nets $net
        }
      }
    }
  }

  # Other sinks of clk (the phase counter) hang on their region's tap
  foreach iterm $clock_sinks {
    set region [region_of $iterm]
    $iterm disconnect
    $iterm connect [dict get $taps $region]
  }

  # Nets that get a local tree, by tier: group gate copies, then enable
  # gates and direct buffers, then gates behind enable gates
  variable tiers
  set tiers [dict create group {} enable {} nested {}]
  set listed {}
  foreach net $tree_nets {
    set inst [[driver $net] getInst]
    dict lappend tiers [expr {[is_gate $inst] && [regexp {g_group} [$inst getName]] ? "group" : "enable"}] $net
    dict set listed [$net getId] 1
  }
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && ![dict exists $listed [$net getId]]} {
      dict lappend tiers nested $net
      dict set listed [$net getId] 1
      # beside the gate that clocks it, so that its own tree starts where the enable tier's does
      set parent [[driver [[$inst findITerm CLK] getNet]] getInst]
      lassign [centre $parent] x y
      place $inst [list $x [expr {$y + [dbu 3.78]}]]
    }
  }
  puts "regional tree: [dict size $taps] taps, $tree_count trunk, tree and direct buffers, $clones gate copies,\
    [llength [dict get $tiers group]] group, [llength [dict get $tiers enable]] enable and [llength [dict get $tiers nested]] nested gate nets"
  return $tiers
}

# After legalization: the tree builder moves clock gates, and would buffer the trunk again
proc ::regional_tree::hold {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_gate $inst] || [string match clock_t* $name] || [string match clock_group* $name]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Loads split into a number of parts of about equal size, halving along the
# longer side of their box
proc ::regional_tree::split_parts {iterms parts} {
  if {$parts <= 1} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lappend points [list {*}[pin_point $iterm] $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first_parts) / $parts)}]
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_parts [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Buffer levels that n loads need below one root at a fanout of 8
proc ::regional_tree::levels {count} {
  set levels 1
  set reach 8
  while {$reach < $count} {
    incr levels
    set reach [expr {$reach * 8}]
  }
  return $levels
}

# A tree of exactly depth buffer levels from a net to its loads: leaves next
# to the loads, one root next to the driver
proc ::regional_tree::grow {net depth keep_gates {rooted 1} {tier_leaf leaf}} {
  variable buffer
  variable leaf_buffer
  variable leaf_span
  variable local_count
  # gates behind this one stay on the driver's net, which makes up for their own delay
  set current {}
  foreach iterm [loads $net] {
    if {!$keep_gates || ![is_gate [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} { lappend current $iterm }
  }
  if {![llength $current]} return
  for {set level 1} {$level <= $depth} {incr level} {
    set parts [expr {$level == $depth && $rooted ? 1 : max(1, int(ceil([llength $current] / 8.0)))}]
    set next {}
    foreach part [split_parts $current $parts] {
      incr local_count
      set name "clock_local_$local_count"
      set point [mean_point $part]
      if {$level == $depth && $rooted} {
        # the root sits beside its gate, whose one drive takes no long wire
        lassign [centre [[driver $net] getInst]] x y
        set point [list $x [expr {$y + [dbu 3.78]}]]
      }
      # leaves drive their registers' wire; a part spread over more than
      # leaf_span gets the strong buffer
      set master $buffer
      if {$level == 1 && !($level == $depth && $rooted) && $tier_leaf eq "leaf" && [span $part] <= $leaf_span} {
        set master $leaf_buffer
      }
      set output [new_buffer $name $master $net $point $part]
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      lappend next [[[ord::get_db_block] findInst $name] findITerm A]
    }
    set current $next
  }
}

# Local trees of one depth per tier, so that every register below a tier
# sees the same number of levels
proc ::regional_tree::grow_tiers {tiers} {
  variable local_count
  set local_count 0
  set enable_depth 1
  dict for {tier nets} $tiers {
    if {![llength $nets]} continue
    if {$tier eq "nested"} {
      # A gate behind an enable gate adds a gate's delay. Each such gate is
      # copied so that each copy has at most eight registers, and drives one
      # root buffer for them. The copies, eight at most to each, hang on
      # copies of their enable gate that the group gate copy drives directly,
      # ahead of the group tier's two levels.
      set depth 1
      set by_parent {}
      foreach net $nets {
        set gate [[driver $net] getInst]
        set parent [[driver [[$gate findITerm CLK] getNet]] getInst]
        lassign [centre $gate] x y
        set index 0
        set members [list [list $gate $net]]
        foreach part [lrange [split_parts [loads $net] [expr {int(ceil([llength [loads $net]] / 8.0))}]] 1 end] {
          incr index
          set copy [clone_gate $gate "part$index" [[$gate findITerm CLK] getNet] [list $x $y]]
          set copy_net [[$copy findITerm GCLK] getNet]
          move_loads $part $copy_net
          lappend members [list $copy $copy_net]
        }
        dict lappend by_parent [$parent getName] {*}$members
      }
      dict for {name members} $by_parent {
        set parent [[ord::get_db_block] findInst $name]
        set group_gate [[driver [[$parent findITerm CLK] getNet]] getInst]
        while {![is_gate $group_gate]} {
          set group_gate [[driver [[$group_gate findITerm A] getNet]] getInst]
        }
        lassign [centre $group_gate] x y
        set chunk 0
        for {set first 0} {$first < [llength $members]} {incr first 8} {
          incr chunk
          set copy_parent [clone_gate $parent "nested$chunk" [[$group_gate findITerm GCLK] getNet] \
            [list $x [expr {$y + $chunk * [dbu 3.78]}]]]
          set clock [[$copy_parent findITerm GCLK] getNet]
          lassign [centre $copy_parent] parent_x parent_y
          set slot 0
          foreach member [lrange $members $first [expr {$first + 7}]] {
            lassign $member gate net
            incr slot
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $clock
            place $gate [list [expr {$parent_x + $slot * [dbu 5.76]}] $parent_y]
            grow $net $depth 1
          }
        }
      }
    } else {
      set depth 1
      foreach net $nets {
        set depth [expr {max($depth, [levels [llength [loads $net]]])}]
      }
      # the group tier's leaves drive gates and direct buffers across a region
      foreach net $nets {
        grow $net $depth [expr {$tier ne "group"}] 1 [expr {$tier eq "group" ? "spread" : "leaf"}]
      }
      if {$tier eq "enable"} { set enable_depth $depth }
    }
    puts "regional tree: [llength $nets] $tier nets with $depth levels each"
  }
  puts "regional tree: $local_count local buffers"
}
