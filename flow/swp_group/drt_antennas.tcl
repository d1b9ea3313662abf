# Antenna rounds on the routed top, in a session of their own after detailed
# routing: a diode round, then the router again, as the flow's own rounds do.
# The router starts from every net's wires and guides, so a round costs the
# diodes' connections and the markers around them. The same rounds serve the
# routed ECO round (flow/flow.mk): SWP_ANTENNA_INPUT, SWP_ANTENNA_SDC and
# SWP_ANTENNA_OUTPUT name its databases, and SWP_ANTENNA_FILL = 1 takes its
# filler cells out for the diodes and puts them back after.
# Only the cells of FILL_CELLS go: the kit's decap cells are of class CORE
# SPACER too, and remove_fillers took every one of them out, while
# filler_placement puts back only FILL_CELLS (top-22 and top-23 ended with no
# decap, the own script's decap share 0.0%). The round fails if a decap cell
# is missing at its end.
source $::env(SCRIPTS_DIR)/load.tcl
set input 5_2_route.odb
set sdc 5_1_grt.sdc
set output 5_2_route.odb
if {[env_var_exists_and_non_empty SWP_ANTENNA_INPUT]} {
  set input $::env(SWP_ANTENNA_INPUT)
  set sdc $::env(SWP_ANTENNA_SDC)
  set output $::env(SWP_ANTENNA_OUTPUT)
}
load_design $input $sdc
set fill [env_var_equals SWP_ANTENNA_FILL 1]

# decap cells: of class CORE SPACER and not in FILL_CELLS
proc decap_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $::env(FILL_CELLS)} {
      incr count
    }
  }
  return $count
}
set decaps_before [decap_count]
if {$fill} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "drt_antennas: $removed filler cells taken out, $decaps_before decap cells kept"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

for {set round 1} {$round <= $::env(SWP_DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {$fill} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $output]_antennas.log
set decaps_after [decap_count]
puts "drt_antennas: $decaps_after decap cells at the end, $decaps_before at the start"
if {$decaps_after < $decaps_before} {
  error "drt_antennas: [expr {$decaps_before - $decaps_after}] decap cells lost"
}
if {![design_is_routed]} {
  error "drt_antennas: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$output
