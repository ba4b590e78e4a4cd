# Timing report of one mode at one corner on sign-off's parasitics, for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source flow/extracted_parasitics.tcl
read_extracted_parasitics $::env(SPEF)

set ::clock_tree_built 1
read_sdc flow/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(REPORT).part w]
puts $out "Timing of [$block getName], mode $::env(MODE), corner $::env(VIEW_CORNER)"
puts $out "database [file normalize $::env(ODB)]"
puts $out [format "die %.3f %.3f um, %d instances" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [llength [$block getInsts]]]
puts $out "parasitics [file normalize $::env(SPEF)]"
puts $out "constraints flow/constraints/$::env(MODE).sdc, clocks propagated"

# Summaries by capture clock, from every violating endpoint
foreach side {max min} title {setup hold} {
  puts $out "\n== $title summary"
  puts $out [format "worst slack %.3f ns, total negative slack %.3f ns, %d violating endpoints" \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  set worst [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_full_name $clock]}]
    if {![dict exists $worst $name] || [$end slack] < [dict get $worst $name]} {
      dict set worst $name [$end slack]
    }
  }
  set failing [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_full_name $clock]}]
    dict lappend failing $name [$end slack]
  }
  puts $out [format "%-12s %10s %10s %10s" "clock" "wns_ns" "tns_ns" "endpoints"]
  dict for {name slack} $worst {
    set slacks [expr {[dict exists $failing $name] ? [dict get $failing $name] : {}}]
    set total 0.0
    foreach value $slacks {
      set total [expr {$total + $value}]
    }
    puts $out [format "%-12s %10.3f %10.3f %10d" $name [expr {$slack * 1e9}] [expr {$total * 1e9}] [llength $slacks]]
  }
}

# Port budgets: the external delay that the constraints put on each port
# name, and the worst slack through it. Ports held by case analysis in this
# mode have no path.
puts $out "\n== port budgets"
puts $out [format "%-16s %-6s %-10s %10s %10s %10s %10s" "port" "dir" "clock" "max_ns" "setup_ns" "min_ns" "hold_ns"]
set groups [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  dict lappend groups [regsub {\[[0-9]+\]$} [get_full_name $port] ""] $port
}
foreach name [lsort [dict keys $groups]] {
  set ports [dict get $groups $name]
  set direction [get_property [lindex $ports 0] direction]
  set row [list $name $direction]
  set clock "-"
  foreach side {max min} {
    sta::redirect_string_begin
    if {$direction eq "input"} {
      report_checks -from $ports -path_delay $side -format full -digits 3
    } else {
      report_checks -to $ports -path_delay $side -format full -digits 3
    }
    set text [sta::redirect_string_end]
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(?:input|output) external delay} $text -> delay]
        && [regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
      regexp {clock (\S+) \((?:rise|fall) edge\)} $text -> clock
      lappend row [format %.3f [expr {abs($delay)}]] $slack
    } elseif {[string match "*No paths found*" $text]} {
      lappend row "none" "-"
    } else {
      error "cannot read the $side path report of $name"
    }
  }
  puts $out [format "%-16s %-6s %-10s %10s %10s %10s %10s" [lindex $row 0] [lindex $row 1] $clock {*}[lrange $row 2 end]]
}

puts $out "\n== worst setup paths"
close $out
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORT).part
set out [open $::env(REPORT).part a]
puts $out "\n== worst hold paths"
close $out
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORT).part
set out [open $::env(REPORT).part a]
puts $out "\n== end"
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
