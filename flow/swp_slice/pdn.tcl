source flow/common/supplies.tcl

# Rows get Metal1 rails, fed by 10 um TopMetal1 straps that are the slice's supply
# pins. The top's TopMetal2 straps cross them every 80 um for each rail and are
# joined to them there. The stacks from the rails up to them are kept narrow,
# because they cut every upright Metal2 and Metal4 track that they cover. Metal5
# straps lie over the SRAMs only: across the rows they would cut those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 60.0 -pitch 140.0 -offset 30.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAMs: Metal5 straps across their upright Metal4 supply pins, at a pitch that
# crosses both the periphery pins (39 um tall) and the array pins
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name memories -cells [lsort -unique $memories] -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 7.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
