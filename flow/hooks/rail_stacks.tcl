# Rail stacks at row ends beside a macro
#
# pdngen drops the stack from a Metal1 rail up to a TopMetal1 strap when the
# strap crosses the edge of a macro's halo, even where the stack itself would
# stand on the rail clear of the halo. The rail then hangs from the stack one
# strap pitch (50 um) back. On the routed base database of run signoff-8 the
# row end at x = 1,202 to 1,254.7 um beside lane bank 2's SRAM carried that
# run's worst shift drop, VDD 2.100% against 1.6%, where the strap at
# 1,248.86 um had lost its stacks.
#
# Each such crossing gets the stack that the same rail has at its nearest
# complete crossing of the same net, copied shape for shape, where the rail
# covers the whole stack and no shape of another net or macro comes within
# 1 um of it.
namespace eval rail_stacks {
  proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
  }

  proc complete {block} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set metal1 [$tech findLayer Metal1]
    set top [$tech findLayer TopMetal1]
    set die [$block getDieArea]
    set strap_width [expr {round(8.0 * $dbu)}]
    set half [expr {round(1.6 * $dbu)}]
    set clearance [expr {round(1.0 * $dbu)}]

    # Shapes of every special net, for the clearance test
    set shapes {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]]
        }
      }
    }
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    set added 0
    set skipped 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set swire [lindex [$net getSWires] 0]
      set straps {}
      set rails {}
      set stacks {}
      foreach sw [$net getSWires] {
        foreach box [$sw getWires] {
          if {[$box isVia]} {
            # Rail stack cuts: thin arrays on a rail's centre line
            if {[$box getDY] > round(1.5 * $dbu)} continue
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend stacks [list $box $centre_x $centre_y]
            continue
          }
          set layer [$box getTechLayer]
          if {$layer eq $top && [$box getDX] == $strap_width && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
          } elseif {$layer eq $metal1 && [$box getDY] < round(1.0 * $dbu)} {
            lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set straps [lsort -integer -unique $straps]
      # Stack shapes by rail centre line and strap centre
      set at {}
      foreach stack $stacks {
        lassign $stack box cx cy
        foreach strap $straps {
          if {abs($cx - $strap) <= $strap_width / 2} {
            dict lappend at "$cy $strap" $box
            break
          }
        }
      }
      foreach rail $rails {
        lassign $rail rx0 ry0 rx1 ry1
        set cy [expr {($ry0 + $ry1) / 2}]
        set complete {}
        set missing {}
        foreach strap $straps {
          if {$strap - $half < $rx0 || $strap + $half > $rx1} continue
          if {[dict exists $at "$cy $strap"]} {
            lappend complete $strap
          } else {
            lappend missing $strap
          }
        }
        foreach strap $missing {
          if {![llength $complete]} { incr skipped; continue }
          set nearest [lindex [lsort -integer -command [list apply {{s a b} {
            expr {abs($a - $s) - abs($b - $s)}
          }} $strap] $complete] 0]
          set footprint [list [expr {$strap - $half - $clearance}] [expr {$ry0 - $clearance}] \
            [expr {$strap + $half + $clearance}] [expr {$ry1 + $clearance}]]
          set clear 1
          foreach shape $shapes {
            lassign $shape owner x0 y0 x1 y1 layer
            if {$owner eq $net_name || $layer eq "TopMetal1"} continue
            if {[boxes_overlap $footprint [list $x0 $y0 $x1 $y1]]} { set clear 0; break }
          }
          foreach macro $macros {
            if {[boxes_overlap $footprint $macro]} { set clear 0; break }
          }
          if {!$clear} { incr skipped; continue }
          foreach box [dict get $at "$cy $nearest"] {
            set via [$box getBlockVia]
            lassign [$box getViaXY] vx vy
            set x [expr {$vx - $nearest + $strap}]
            if {$via eq "NULL"} {
              odb::dbSBox_create $swire [$box getTechVia] $x $vy STRIPE
            } else {
              odb::dbSBox_create $swire $via $x $vy STRIPE
            }
          }
          incr added
        }
      }
    }
    puts "rail stacks: $added added at row ends beside macros, $skipped left out"
    return $added
  }
}
