# Electrical round on the routed ECO database: slew and capacitance misses
# read on sign-off's extraction of that same database are mended by sizing
# the driver up in its own family, or, where no larger size has the limit, by
# a strong buffer right after the driver. Only the nets whose pins change or
# move are routed again.
#
# The ECO repairs on sign-off's extraction of the base database and on an
# estimate of the nets it reroutes. On run signoff-12 its rerouting
# lengthened u_aset/mac_coef[104] from 285.3 to 303.4 fF (limit 300 fF),
# which only an extraction after the ECO shows (runs/signoff_9dfb832.rst).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# The ECO database already carries the names that sign-off writes; a name
# with an escaped slash would lose its parasitics, so it stops the round.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string first {\/} [$object getName]] >= 0} {
    error "[$object getName] keeps an escaped slash, which sign-off's SPEF does not"
  }
}

source [file join [file dirname [file normalize [info script]]] .. extracted_parasitics.tcl]
read_extracted_parasitics $::env(ECO_SLOW_SPEF) slow
read_extracted_parasitics $::env(ECO_FAST_SPEF) fast

report_worst_slack -max
report_worst_slack -min

# Misses on the extraction
proc electrical_misses {} {
  tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators -format end}
  set pins {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "slew or capacitance miss at port $name, which this round does not mend"
    }
    dict set pins $name 1
  }
  return [dict keys $pins]
}
set misses [electrical_misses]
puts "electrical: [llength $misses] pins over the slew or capacitance limit on the extraction"
report_check_types -max_slew -max_capacitance -violators -format end

# Pins, masters and places of every net before the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The driver of each missing net: the next sizes of its family
# (sg13g2_a21o_1 to sg13g2_a21o_2 and so on), the smallest whose output
# limit at the slow corner takes the net's extracted capacitance with 10% to
# spare. A clock net is left to the clock steps, as in the ECO.
set resized 0
set buffered 0
foreach name $misses {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $net -filter is_clock]]} {
    puts "electrical: clock net [get_full_name $net] left to the clock steps"
    continue
  }
  set driver ""
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} { set driver $candidate }
  }
  if {$driver eq ""} { error "no driver on [get_full_name $net]" }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set done 0
  if {[regexp {^(.*)_(\d+)$} $master -> family size]} {
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
      set cell_name [get_property $cell name]
      if {[regexp "^${family}_(\\d+)\$" $cell_name -> other] && $other > $size} {
        lappend sizes [list $other $cell_name]
      }
    }
    foreach entry [lsort -integer -index 0 -unique $sizes] {
      set cell_name [lindex $entry 1]
      replace_cell $inst $cell_name
      if {[get_full_name $driver] ni [electrical_misses] && $name ni [electrical_misses]} {
        puts "electrical: [get_full_name $inst] $master to $cell_name"
        incr resized
        set done 1
        break
      }
    }
    if {!$done} { replace_cell $inst $master }
  }
  if {!$done} {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name electrical_drive -net_name electrical_drive_net
    puts "electrical: [get_full_name $net] buffered at its driver"
    incr buffered
  }
}
puts "electrical: $resized drivers sized up, $buffered nets buffered"

# Only new and resized cells move
proc hold_unchanged_cells {block masters} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}
proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set held [hold_unchanged_cells $block $masters]
detailed_placement
release_cells $held
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "electrical: $changed nets to route again"
# Global routing of the whole block gives the changed nets their guides. The
# other nets keep their wires, which count as blockages, so only the nets
# without a wire are routed (2,369 in 19 s on eco-5).
# The incremental route stays out: read from disk, the router holds no routes,
# so a buffer removed by the repair stops it with GRT-0703 (no segment connects
# to the pin position), and loading the database's guides first rewrites the
# guides of every net.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [file normalize [info script]]] .. hooks pre_global_route.tcl]
global_route -congestion_iterations 30 -verbose

# Detailed routing of the changed nets
# On a routed block the router can stop with DRT-1231 on a pin of a net that
# was not touched. That net loses its wire too, and the router runs again.
proc route_changed_nets {block} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set failed [catch {
      tee -variable ::route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/6_electrical_drc.rpt \
        -or_seed $::env(OR_SEED) -verbose 1]
    } message]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_log]
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { error "DRT-1231 on $pin, whose instance is not found" }
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: DRT-1231 on $pin, net [$net getName] routed again"
      }
    }
  }
  error "detailed routing still stops after $attempt attempts"
}
route_changed_nets $block

# Rerouted long nets can break antenna rules again; eco-1 left 29 such nets.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "electrical: antenna round $round, $violations violations"
  if {$violations == 0} break
  set held [hold_unchanged_cells $block $masters]
  repair_antennas -ratio_margin 10
  release_cells $held
  route_changed_nets $block
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_electrical_antenna.rpt]
puts "electrical: $violations antenna violations after the last round"

# Fill and supplies again, then the stage's database for the flow's report and GDS steps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
