# Capacities by layer for the router. Metal3 carries most of the strip's
# east-west wiring under the SRAMs' Metal1 to Metal4 blockage, so it keeps the
# most room; Metal2 is kept clear for pin access.
foreach {layer adjustment} {Metal2 0.55 Metal3 0.25 Metal4 0.25 Metal5 0.15 TopMetal1 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The trunk and H-tree (clock nets between buffers) run on Metal5 east-west and
# TopMetal1 north-south. TopMetal2 carries power only.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

source flow/swp_group/antenna_blocks.tcl
