# Capacities for routing, by layer. Placement keeps the floorplan's flat
# adjustment; for the router, crowding Metal2 slows detailed routing most.
foreach {layer adjustment} $::env(SWP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
