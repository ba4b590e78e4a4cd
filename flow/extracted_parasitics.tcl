# Reading an extracted SPEF into a flat database, for the project's checks
# and the hand-off views.
#
# Sign-off writes its SPEF with '|' as the hierarchy divider, and OpenROAD's
# own write_spef does the same. Names made by the tree builder keep a '/'
# (clknet_2_3_0_u_proj/clk_advance), and read with '/' as the divider they
# are taken for a path through an instance that does not exist, so the
# clock nets lose their parasitics with a warning only (STA-1650): on the
# database of run signoff-10 2,298 loaded nets were left without them. The
# divider is therefore taken from the file, as sign-off does, and every net
# with a load must then carry parasitics, or the session stops.

proc read_extracted_parasitics {file {corner ""}} {
  if {![file exists $file]} {
    error "no extracted parasitics at $file"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider eq ""} {
    error "$file has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  if {$corner eq ""} {
    set failed [catch {read_spef $file} message]
  } else {
    set failed [catch {read_spef -corner $corner $file} message]
  }
  sta::set_path_divider /
  if {$failed} {
    error "read_spef $file: $message"
  }

  # Drivers without a load (the tree's dummy loads, unused SRAM outputs)
  # have no wire; any other unannotated or partly annotated driver stops.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "the parasitic annotation report of $file could not be read"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set driver [get_pins -quiet $pin]
    if {$driver eq ""} { set driver [get_ports -quiet $pin] }
    if {$driver eq ""} { error "the unannotated driver $pin is not in the design" }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL"} { set net "" }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      puts "no parasitics on [get_full_name $net], driven by $pin"
      incr loaded
    }
  }
  puts "parasitics $file: divider '$divider', $unannotated drivers without parasitics, $loaded of them loaded, $partial partly annotated"
  if {$loaded > 0 || $partial > 0} {
    error "$file misses parasitics of [expr {$loaded + $partial}] loaded nets of this database"
  }
}
