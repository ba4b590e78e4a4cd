# Liberty timing model of a routed database at one corner, in func mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)

# Drivers without a load (the tree's dummy loads, unused SRAM outputs) have
# no parasitics. Any other unannotated driver means the SPEF is of another
# database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing 0
foreach line [split $report \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} continue
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    puts "no parasitics on [get_full_name $net], driven by $name"
    incr missing
  }
}
if {$missing} {
  error "$missing loaded nets have no parasitics in $::env(SPEF)"
}

set ::clock_tree_built 1
set ::timing_model 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name emu_engine_$::env(VIEW_CORNER) -cell_name emu_engine $::env(LIBERTY)
