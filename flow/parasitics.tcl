# Wire parasitics for placement and global-route estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# On the routed database of run signoff-1, nets over 50 fF read 1.16 to 1.20
# times their global-route estimate once extracted, and sign-off's slow corner
# adds 12% to the extraction. The flow repaired to the estimate and left
# 2.6 ns slews on long enable nets, so the signal layers' capacitance is raised
# by 1.3 here. Short nets were already estimated above their extraction.
set capacitance_scale 1.3
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $handle]
close $handle

foreach layer {Metal2 Metal3 Metal4 Metal5} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $platform_rc -> resistance capacitance]} {
    error "no wire values for $layer in the platform's setRC.tcl"
  }
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale}]
}

if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc -> resistance capacitance]} {
  error "no signal wire values in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale}]
