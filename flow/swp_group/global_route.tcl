# Capacities by layer for the router (SWP_ROUTE_ADJUSTMENTS). Metal3 and
# Metal5 carry most of the strip's east-west wiring beside the SRAMs' Metal1
# to Metal4 blockage, and bind there; Metal2 is kept clear for pin access.
# TopMetal1 keeps nothing back: at 0.1, with Metal4 at 0.25, it carried 5% of
# its tracks and the router detoured clock and data nets round the strip's
# middle.
foreach {layer adjustment} $::env(SWP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets take every signal layer. Most of the tree's 3,071 nets are leaf
# nets among the flops, which TopMetal1's upright tracks at 2.28 um cannot
# carry. TopMetal2 carries power only.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

source flow/swp_group/slice_edges.tcl
source flow/swp_group/antenna_blocks.tcl

# The router gives up a non-default rule one net per 30 iterations where it
# overflows, nine minutes a net on this block (top-9), so the tree's rules are
# taken off before it starts.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules removed from $ndr_nets nets"
