# Liberty timing model of a routed database at one corner, in func mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source flow/extracted_parasitics.tcl
read_extracted_parasitics $::env(SPEF)

set ::clock_tree_built 1
set ::timing_model 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name emu_engine_$::env(VIEW_CORNER) -cell_name emu_engine $::env(LIBERTY)
