# Smallest ECO on the routed database that shows GRT-0703 in the incremental global route

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock milliseconds]
proc minutes {} {
  format %.2f [expr {([clock milliseconds] - $::start) / 60000.0}]
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# CASE_VARIANT is a list of words. The edit is one of
#   insert    a buffer on the net CASE_NET
#   remove    the buffers CASE_BUFFERS taken out by the resizer
#   timing    CASE_PASSES passes of setup repair at a margin of CASE_MARGIN
#             with the moves CASE_SEQUENCE
# and the router's start one or more of
#   guides    read_guides CASE_GUIDES before the incremental route starts
#   dbguides  the router loads the guides kept in the database (grt::have_routes) first
#   fresh     a whole global_route before it starts
#   destroy   the changed nets lose their wires before -end_incremental
#   whole     no incremental route: the changed nets lose their wires and the
#             whole block is routed globally afterwards, as repair.tcl does
#   compare   count the untouched nets whose guides differ after the route
set variant $::env(CASE_VARIANT)
puts "case: variant {$variant}, database read at [minutes] min"

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# GCells that a net's guides cover on each layer, to tell a guide list that
# only splits or merges boxes from one that covers other ground. The routed
# database's GCells are 7.2 um square.
proc guide_cover {boxes} {
  set cells {}
  foreach box $boxes {
    lassign $box layer via_layer x0 y0 x1 y1
    for {set x [expr {$x0 / 7200}]} {$x <= ($x1 - 1) / 7200} {incr x} {
      for {set y [expr {$y0 / 7200}]} {$y <= ($y1 - 1) / 7200} {incr y} {
        dict set cells "$layer $x $y" 1
        dict set cells "$via_layer $x $y" 1
      }
    }
  }
  return [lsort [dict keys $cells]]
}

proc guide_signature {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes "[[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $boxes]
}

# What the router can start from
set wired 0
set guided 0
set before {}
set guides_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { incr wired }
  if {[llength [$net getGuides]]} { incr guided }
  dict set before [$net getName] [net_signature $net]
  if {"compare" in $variant} {
    dict set guides_before [$net getName] [guide_signature $net]
  }
}
puts "case: $wired nets with a wire, $guided with guides in the database, listed at [minutes] min"

remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [file normalize [info script]]] .. hooks pre_global_route.tcl]

if {"guides" in $variant} {
  read_guides $::env(CASE_GUIDES)
  puts "case: guides read at [minutes] min"
}
if {"dbguides" in $variant} {
  puts "case: routes from the database's guides: [grt::have_routes]"
  puts "case: guides loaded at [minutes] min"
}
if {"fresh" in $variant} {
  global_route -congestion_iterations 30 -verbose
  puts "case: whole global route done at [minutes] min"
}
if {"whole" ni $variant} {
  global_route -start_incremental
  puts "case: incremental route started at [minutes] min"
}

# The edit
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {"remove" in $variant} {
  remove_buffers {*}$::env(CASE_BUFFERS)
} elseif {"timing" in $variant} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  est::set_parasitics_src placement
  report_worst_slack -max
  repair_timing -setup -setup_margin $::env(CASE_MARGIN) -sequence $::env(CASE_SEQUENCE) -max_passes $::env(CASE_PASSES)
  report_worst_slack -max
} else {
  insert_buffer -net [get_nets $::env(CASE_NET)] -buffer_cell sg13g2_buf_4 \
    -buffer_name case_buffer -net_name case_net
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters] + $removed}]
puts "case: edit done at [minutes] min, $added cells added, $removed removed"

# Only new cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  lappend changed $net
}
puts "case: [llength $changed] changed nets"
if {"destroy" in $variant || "whole" in $variant} {
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "case: their wires destroyed"
}

puts "case: global route at [minutes] min"
if {"whole" in $variant} {
  set failed [catch {global_route -congestion_iterations 30 -verbose} message]
} else {
  set failed [catch {global_route -end_incremental -verbose} message]
}
if {$failed} {
  puts "case: stopped at [minutes] min: $message"
  exit 1
}
puts "case: routed at [minutes] min"

# Guides and wires of the changed nets, for a comparison between variants
set without_guides 0
set with_wire 0
set handle [open $::env(CASE_DUMP) w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  set boxes [guide_signature $net]
  if {![llength $boxes]} { incr without_guides }
  if {[$net getWire] ne "NULL"} { incr with_wire }
  puts $handle "[$net getName] [llength [$net getITerms]] pins"
  foreach box $boxes { puts $handle "  $box" }
}
puts "case: of the changed nets, $without_guides without guides and $with_wire with a wire"

if {"compare" in $variant} {
  set changed_names {}
  foreach net $changed { dict set changed_names [$net getName] 1 }
  set differ 0
  set covers_other 0
  set compared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed_names $name] || ![dict exists $guides_before $name]} continue
    incr compared
    set after [guide_signature $net]
    if {[dict get $guides_before $name] ne $after} {
      if {[guide_cover [dict get $guides_before $name]] ne [guide_cover $after]} {
        if {[incr covers_other] <= 5} { puts "case: guides of $name cover other gcells" }
      }
      if {[incr differ] <= 5} {
        puts "case: guides differ on $name"
        puts $handle "$name before"
        foreach box [dict get $guides_before $name] { puts $handle "  $box" }
        puts $handle "$name after"
        foreach box $after { puts $handle "  $box" }
      }
    }
  }
  puts "case: $differ of $compared untouched nets have other guides than before,\
    $covers_other of them on other gcells"
}
close $handle
puts "case: done at [minutes] min"
