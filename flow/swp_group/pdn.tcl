source flow/common/supplies.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[[$block getCoreArea] xMin] / $micron}]
set memories {}
set slices {}
set slice_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend memories [$master getName]
  } elseif {[$master isBlock]} {
    lappend slices [$master getName]
    lappend slice_edges [list [expr {[[$inst getBBox] xMin] / $micron}] [expr {[[$inst getBBox] xMax] / $micron}]]
  }
}

# Rows get Metal1 rails, fed through TopMetal1 straps in the strip. TopMetal2
# straps run east-west over the whole block: they join the strip's straps and the
# slices' TopMetal1 supply pins, and are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 46.0 -pitch 100.0 -offset 20.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 30.0 -pitch 80.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# The slices block TopMetal1 over their whole area, so the strip's straps stop at
# them and the TopMetal2 straps over the slices would meet the strip's grid only
# through the block's pins. A pair of TopMetal1 straps down each channel between
# slices joins them inside the block.
set slice_edges [lsort -real -index 0 $slice_edges]
foreach west [lrange $slice_edges 0 end-1] east [lrange $slice_edges 1 end] {
  set channel_centre [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
  add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 -number_of_straps 1 \
    -offset [format %.2f [expr {$channel_centre - 6.0 - $core_left}]]
}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -macro -name memories -cells [lsort -unique $memories] -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 7.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# slices: their TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -macro -name slices -cells [lsort -unique $slices] -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
