# The top's global route stage, in place of the flow's: every incremental
# route keeps going with the few overflows that the detailed router clears,
# where the flow's stops (GRT-0116). Timing is repaired here on the router's
# parasitics: after the tree the top read -0.20 ns on placement estimates and
# -3.05 ns once routed (top-10), from detoured long nets.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/swp_group/global_route.tcl
source flow/swp_group/layer_rc.tcl

# The router puts the least-slack 30% of nets on the layers of least
# resistance (Metal4 and up), by their slack on placement estimates. With this
# and the capacities above, top-13's tree read -1.76 ns setup and -0.14 ns hold
# once routed, against -5.12 and -2.19 without.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(SWP_GRT_SLEW_MARGIN) -cap_margin $::env(SWP_GRT_SLEW_MARGIN) -match_cell_footprint -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# With the kit's layer values top-17 read -0.02 ns here and -3.25 ns at
# sign-off; with the corrected values (layer_rc.tcl) the repair aims at a
# margin. Hold is repaired here too, since the top has no ECO: after the tree
# top-17 met hold and read -0.29 ns here and -0.51 ns at sign-off (scan
# inputs, behind leaf nets that routing lengthened).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SWP_GRT_SETUP_MARGIN) -repair_tns 100 -max_iterations 2000 -match_cell_footprint -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SWP_GRT_HOLD_MARGIN) -setup_margin 0 -match_cell_footprint -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# Antennas are repaired after detailed routing only: here each round's
# incremental route ran for over 18 minutes (top-10).
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
