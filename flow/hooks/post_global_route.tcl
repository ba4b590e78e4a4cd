# After global routing and the flow's repair: rebuffer chains longer than
# four go, inside an incremental global route so that their nets are routed
# again. No repair follows here: on cb9e294 repair_timing on the global
# routes after the bypass stopped with EST-0104 (inconsistent parasitics
# state), so the ECO on the routed database repairs what is left. The flow
# writes its database after this hook, and the detailed router takes the
# guides from that database.
source [file join [file dirname [file normalize [info script]]] rebuffer_chains.tcl]
set block [ord::get_db_block]
global_route -start_incremental
rebuffer_chains::remove $block 4
global_route -end_incremental
