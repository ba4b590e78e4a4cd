# Hold endpoints of one test mode at one corner, for post_cts.tcl and the ECO
# The caller sets ODB, MODE, CORNER, LIB_FILES, PLATFORM_DIR, SDC_DIR, MARGIN and
# OUT, and SPEF where the database is routed and extracted.

set corner $::env(CORNER)
define_corners $corner
foreach file $::env(LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $::env(MODE).sdc]
if {[info exists ::env(SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

report_checks -path_delay min -slack_max $::env(MARGIN) -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 3 > $::env(OUT)
