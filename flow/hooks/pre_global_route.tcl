# Global routing capacity by layer

# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
# Metal3 carries most horizontal signal wire in the channel between the bank
# SRAMs and the endmember SRAMs east of the keep-out, where the tree at
# 6cb41a2 left global routing short of horizontal tracks at a reserve of 0.5.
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

# The setup repair after global routing runs without buffer removal. Its
# unbuffer move takes out the tree step's hold buffers, since it checks
# setup only: on the tree of bb36ebe the worst hold went from -0.30 ns on the
# global routes to -2.51 ns after a setup repair that removed 73 buffers,
# and the hold repair then spent a long time putting them back.
set ::env(SKIP_BUFFER_REMOVAL) 1
