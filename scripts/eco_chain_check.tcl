# Check of the top ECO's cut of buffer runs (flow/common/buffer_chains.tcl) in
# the global router's incremental mode, on a routed database, as
# flow/common/eco.tcl runs it. On the platform's gcd after clock tree synthesis
# by the stock flow, runs of three sg13g2_buf_1 named rebuffer_case_* are put
# on the eight longest nets of one driver and one load; the block is routed,
# and in an incremental global route each run is cut to its first buffer; the
# router then routes the edited nets again. It passes when the incremental
# global route ends, the block is routed again with no marker, each run's
# first buffer drives its net's load directly, the guides written after the
# cut load again and timing reads.
# SWP_CASE=remove_buffers cuts the run with the tool's remove_buffers instead,
# and SWP_CASE=stale_guides loads the guides written before the cut.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] .. flow common buffer_chains.tcl]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc check_fail {message} {
  puts "FAIL eco chain check: $message"
  exit 1
}

# the nets of one driver and one load, longest first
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
  if {$driver eq "" || $load eq ""} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$load getAvgXY] ok lx ly
  lappend two_pin [list [expr {abs($dx - $lx) + abs($dy - $ly)}] [$net getName] \
    "[[$load getInst] getName]/[[$load getMTerm] getName]" $dx $dy $lx $ly]
}
set runs 8
if {[llength $two_pin] < $runs} {
  check_fail "[llength $two_pin] nets of one driver and one load, $runs wanted"
}

# On each of the eight longest, three buffers in a row towards the load, at a
# quarter, half and three quarters of the way and 20 um to one side of it, so
# that each run's nets bend (insert_buffer adds a number to each name).
set chains {}
set loads {}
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
      -buffer_name rebuffer_case_$index -net_name rebuffer_case_net_$index
    set added [lmap inst [$block getInsts] {expr {[$inst getName] in $before ? [continue] : [$inst getName]}}]
    if {[llength $added] != 1} {
      check_fail "insert_buffer added '$added'"
    }
    set chain [linsert $chain 0 [lindex $added 0]]
    set load_pin [get_pins [lindex $added 0]/A]
  }
  puts "eco chain check: $name, [format %.1f [expr {$length / double($unit)}]] um, run $chain"
  lappend chains $chain
  lappend loads $load_name
}
detailed_placement
check_placement
source $::env(FASTROUTE_TCL)
global_route
detailed_route -droute_end_iter 10 -output_drc $::env(REPORTS_DIR)/eco_chain_route.rpt
if {![design_is_routed -verbose]} {
  check_fail "the block with the run is not routed"
}
set run [lsort [rebuffer_chains $block 3]]
set planted [lsort [concat {*}[lmap chain $chains {lrange $chain 1 2}]]]
if {$run ne $planted} {
  check_fail "the runs found are '$run', not $planted"
}

# the cut, in the incremental mode, and the edited nets routed again
write_guides $::env(REPORTS_DIR)/eco_chain_route.guide
global_route -start_incremental
if {[env_var_equals SWP_CASE remove_buffers]} {
  remove_buffers {*}$run
} else {
  remove_rebuffer_chains $block 3
}
foreach chain $chains {
  set wire [[sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $chain 0]/X]]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco chain check: incremental global route ended"
detailed_route -droute_end_iter 10 -output_drc $::env(REPORTS_DIR)/eco_chain_reroute.rpt
if {![design_is_routed -verbose]} {
  check_fail "the block is not routed after the cut"
}
set handle [open $::env(REPORTS_DIR)/eco_chain_reroute.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  check_fail "$markers markers after the cut's route"
}
foreach name $run {
  if {[$block findInst $name] ne "NULL"} {
    check_fail "$name is still placed"
  }
}
foreach chain $chains load_name $loads {
  set driven [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $chain 0]/X]] \
    -filter "direction == input"]]
  if {$driven ne $load_name} {
    check_fail "[lindex $chain 0] drives '$driven', not $load_name"
  }
}
# A later ECO round reads the guides that this one writes (SWP_ECO_GUIDES in
# flow/common/eco.tcl). SWP_CASE=stale_guides reads the first route's, which
# name the nets that the cut destroyed.
write_guides $::env(REPORTS_DIR)/eco_chain_cut.guide
if {[env_var_equals SWP_CASE stale_guides]} {
  read_guides $::env(REPORTS_DIR)/eco_chain_route.guide
} else {
  read_guides $::env(REPORTS_DIR)/eco_chain_cut.guide
}
estimate_parasitics -placement
report_worst_slack -max
puts "eco chain check: pass"
