# Probe input for the ECO's cut of buffer runs on a real routed block: runs of
# three sg13g2_buf_1 named rebuffer_probe_* are put on the SWP_PROBE_RUNS
# longest signal nets of one driver and one load in a level's global-routed
# database, at a quarter, half and three quarters of the way and 20 um to one
# side, legalised and routed in the global router's incremental mode, and the
# database and guides are written back in place (5_1_grt.odb, route.guide)
# for the flow's detailed route and ECO. Run in a copy of the level's results:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/swp_slice/config.mk ... \
#     RUN_SCRIPT=scripts/eco_chain_plant.tcl SWP_PROBE_RUNS=8 run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
read_guides $::env(RESULTS_DIR)/route.guide
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set runs $::env(SWP_PROBE_RUNS)

set two_pin {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq "" || [[$driver getInst] isBlock] || [[$load getInst] isBlock]} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$load getAvgXY] ok lx ly
  lappend two_pin [list [expr {abs($dx - $lx) + abs($dy - $ly)}] [$net getName] \
    "[[$load getInst] getName]/[[$load getMTerm] getName]" $dx $dy $lx $ly]
}
if {[llength $two_pin] < $runs} {
  error "plant: [llength $two_pin] nets of one driver and one load, $runs wanted"
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental
set core [$block getCoreArea]
foreach entry [lrange [lsort -decreasing -real -index 0 $two_pin] 0 [expr {$runs - 1}]] {
  lassign $entry length name load_name dx dy lx ly
  set net [get_nets $name]
  set load_pin [get_pins $load_name]
  set chain {}
  for {set index 3} {$index >= 1} {incr index -1} {
    set side [expr {$index % 2 ? 20.0 : -20.0}]
    set x [expr {($dx + ($lx - $dx) * $index / 4.0) / $unit}]
    set y [expr {($dy + ($ly - $dy) * $index / 4.0) / $unit + $side}]
    set x [expr {min(max($x, [$core xMin] / $unit + 5), [$core xMax] / $unit - 5)}]
    set y [expr {min(max($y, [$core yMin] / $unit + 5), [$core yMax] / $unit - 5)}]
    set before [lmap inst [$block getInsts] {$inst getName}]
    insert_buffer -buffer_cell sg13g2_buf_1 -net $net -load_pins $load_pin -location [list $x $y] \
      -buffer_name rebuffer_probe_$index -net_name rebuffer_probe_net_$index
    set added [lmap inst [$block getInsts] {expr {[$inst getName] in $before ? [continue] : [$inst getName]}}]
    set chain [linsert $chain 0 [lindex $added 0]]
    set load_pin [get_pins [lindex $added 0]/A]
  }
  puts "plant: $name, [format %.1f [expr {$length / double($unit)}]] um, run $chain"
}
# only the new cells move
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
