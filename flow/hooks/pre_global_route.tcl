# Global routing capacity by layer

# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
# Metal3 carries most horizontal signal wire north of the upper bank SRAMs.
# On the tree of 6cb41a2, whose floorplan had the endmember SRAMs centred over
# the keep-out, the channel between the two rows was short of horizontal
# tracks at a reserve of 0.5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock nets on the default rule. The tree's double-width rule on the root
# nets made the router retry the whole design once for each such net that
# crossed the crowded channel, disabling its rule each time, for over 25
# minutes on the tree of 6cb41a2.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
