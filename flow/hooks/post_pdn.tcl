# Supply pins, after the grid is built

# Five taps per net where the chip's TopMetal2 straps meet the block,
# on the TopMetal1 strap nearest each place, interleaved along both edges.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rail stacks that pdngen dropped at row ends beside the SRAMs
source [file join [file dirname [file normalize [info script]]] rail_stacks.tcl]
rail_stacks::complete $block
set top_layer [$tech findLayer TopMetal1]
set dbu [$tech getDbUnitsPerMicron]
set tap_length [expr {round(10.0 * $dbu)}]
set tap_width [expr {round(24.0 * $dbu)}]
set strap_width [expr {round(22.0 * $dbu)}]
set die [$block getDieArea]
set taps {
  north {VDD VSS VDD VSS VDD}
  south {VSS VDD VSS VDD VSS}
}

# pdngen pins every strap end on the die edge; the taps replace those pins.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

foreach {edge nets} $taps {
  foreach net_name $nets fraction {0.1 0.3 0.5 0.7 0.9} {
    set net [$block findNet $net_name]
    set target [expr {[$die xMin] + $fraction * [$die dx]}]
    set best ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} continue
        if {$edge eq "north" && [$wire yMax] != [$die yMax]} continue
        if {$edge eq "south" && [$wire yMin] != [$die yMin]} continue
        set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - $target)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$wire xMin] [$wire xMax]]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 911 "no TopMetal1 strap of $net_name reaches the $edge edge"
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    lassign $best distance x0 x1

    # A tap brings about a fifth of its net's current into one strap, so the
    # strap is widened over the full height with plain TopMetal1. The other
    # net's tap at the same point takes the neighbouring strap 25 um away, so
    # the strap is 22 um wide and only the tap itself 24 um, which keeps at
    # least 2 um between them (TM1.b asks for 1.64 um) and stays under the
    # 30 um slit width.
    set centre [expr {($x0 + $x1) / 2}]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $top_layer [expr {$centre - $strap_width / 2}] [$die yMin] \
      [expr {$centre + $strap_width / 2}] [$die yMax] STRIPE
    set x0 [expr {$centre - $tap_width / 2}]
    set x1 [expr {$centre + $tap_width / 2}]
    if {$edge eq "north"} {
      set y0 [expr {[$die yMax] - $tap_length}]
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 [expr {[$die yMin] + $tap_length}]
    }
    odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
}
