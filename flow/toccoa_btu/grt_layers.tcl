# Share of each layer kept back for detailed routing
# M6 and M7 are the only signal layers over the slices, where they are mostly free. The
# spine's M2 to M5 carry the buses along it, and with the stock quarter kept back there
# the route overflowed again once the repair after it had added its hold buffers.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0

# Fences end here
# Every register stands where its fence put it. Buffers that the repair after global
# route adds would join their driver's fence, and the small fences at the slices' pins
# have no room for them, so the fences go before that repair's legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL" && $region ne ""} {
    odb::dbRegion_destroy $region
  }
}
utl::info FLW 951 "Fences removed ahead of global routing: [llength [$block getRegions]] regions left."

# Long clock nets onto the layers the trunk runs on
if {[info exists ::env(CLOCK_LAYERS_TCL)]} {
  source $::env(CLOCK_LAYERS_TCL)
}

# Long nets onto the upper layers
if {[info exists ::env(NET_LAYERS_TCL)]} {
  source $::env(NET_LAYERS_TCL)
}
