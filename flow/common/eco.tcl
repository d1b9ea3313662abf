source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SWP_ECO_INPUT) 5_route.sdc
# SWP_ECO_GUIDES: the global route's guides for the first round, the previous
# round's after it, since a round can destroy nets (the cut of buffer runs)
# whose guides read_guides then cannot place (GRT-0234). Each round writes its
# own guides beside its database.
read_guides $::env(RESULTS_DIR)/$::env(SWP_ECO_GUIDES)
set guides_out $::env(RESULTS_DIR)/[file rootname $::env(SWP_ECO_OUTPUT)].guide

# port budgets follow the built tree, as after clock tree synthesis
set ::clock_tree_built 1
source $::env(SWP_SDC)
set_propagated_clock [all_clocks]
# The flow's SDC holds every net to a tighter slew than the Liberty's, for the
# repair before routing. With SWP_ECO_MAX_TRANSITION the ECO holds nets to that
# limit instead (the Liberty's own limits still apply where tighter).
if {[env_var_exists_and_non_empty SWP_ECO_MAX_TRANSITION]} {
  set_max_transition $::env(SWP_ECO_MAX_TRANSITION) [current_design]
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(SWP_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the input's parasitics, extracted in a session of its own, with each
# corner's scaled copy where eco_extract.tcl wrote one (SWP_ECO_CAP_SCALES)
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/$::env(SWP_ECO_SPEF)
  if {[env_var_exists_and_non_empty SWP_ECO_CAP_SCALES]} {
    if {![dict exists $::env(SWP_ECO_CAP_SCALES) $corner]} {
      error "eco: SWP_ECO_CAP_SCALES has no factor for corner $corner"
    }
    set spef [file rootname $spef]_$corner.spef
  }
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set hold_margin $::env(SWP_ECO_HOLD_MARGIN)

proc report_state {label} {
  puts "eco $label: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
    hold [sta::format_time [sta::worst_slack_cmd min] 3] ns,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# Macro inputs whose slew the flow's extraction reads above SWP_ECO_MACRO_SLEW.
# Sign-off's slow corner has 12% more capacitance, and read an SRAM data input
# at 0.598 ns against its 0.595 ns limit where the flow read 0.539 ns; the
# repair of the driver's pin, with a 20% margin, left it alone (slice-8).
proc slow_macro_inputs {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {![string match *CLK* [get_name $pin]] && [get_property $pin slew_max] > $::env(SWP_ECO_MACRO_SLEW)} {
      lappend pins $pin
    }
  }
  return $pins
}

# hold endpoints below the margin at any corner
proc hold_endpoints {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend pins [get_full_name [$path_end pin]]
  }
  return [lsort -unique $pins]
}

# master, place and connections of every cell but fillers and decap, to find
# the cells that the edits added, resized, moved or connected anew
proc cell_snapshot {block} {
  set state [dict create]
  set skipped [concat $::env(FILL_CELLS) [expr {[info exists ::env(SWP_DECAP_CELLS)] ? $::env(SWP_DECAP_CELLS) : ""}]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $skipped} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list $master [$inst getOrient] {*}[$inst getLocation] $nets]
  }
  return $state
}

proc edited_boxes {block before after} {
  set boxes {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# wiring and placement of every signal net, to find what the edits touched
proc snapshot {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getOrient] {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter $::env(SWP_ECO_ROUTE_ITERATIONS)

# The flow's own extraction can read better than sign-off's, so the first
# round always repairs up to the margins. A later round runs only on a miss
# within the margin: each round reroutes hundreds of nets, and a later round's
# router passes have left shorts and open nets behind.
report_state before
set misses [hold_endpoints $hold_margin]
set setup_repair [env_var_equals SWP_ECO_SETUP 1]
if {$::env(SWP_ECO_ROUND) > 1 && [llength $misses] == 0 && [sta::max_slew_violation_count] == 0
    && [llength [slow_macro_inputs]] == 0 && !($setup_repair && [sta::worst_slack_cmd max] < 0)} {
  puts "eco: nothing to repair"
  write_guides $guides_out
  orfs_write_db $::env(RESULTS_DIR)/$::env(SWP_ECO_OUTPUT)
  exit
}
puts "eco: [llength $misses] hold endpoints below $hold_margin ns, repaired up to it"

# Fillers make way for new cells and are put back afterwards. Decap stays,
# or, with SWP_ECO_DECAP_MOVES, makes way too and goes back wherever no cell
# has taken its place: on the top the legaliser found no room for 350 cells
# among the locked cells and decap (top-10).
set before [snapshot $block]
set cells_before [cell_snapshot $block]
set decaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  } elseif {[env_var_equals SWP_ECO_DECAP_MOVES 1] && $master in $::env(SWP_DECAP_CELLS)} {
    lappend decaps [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# In the rounds of SWP_ECO_CHAIN_ROUNDS, runs of SWP_ECO_CHAIN_LENGTH or more
# single-load rebuffer* buffers are cut to their first buffer. The repair
# before routing strings them on a path and adds their delay for nothing: on
# top-25's global route, ten sg13g2_buf_1 in a row took 1.1 ns of a fetch path.
# The cut moves pins between nets (buffer_chains.tcl), so that the global
# router routes the edited nets again at the end of its incremental mode.
if {[env_var_exists_and_non_empty SWP_ECO_CHAIN_ROUNDS] && $::env(SWP_ECO_ROUND) in $::env(SWP_ECO_CHAIN_ROUNDS)} {
  source [file join [file dirname [info script]] buffer_chains.tcl]
  remove_rebuffer_chains $block $::env(SWP_ECO_CHAIN_LENGTH)
  report_state "after removing buffer chains"
}

# The round reads no parasitics for the nets that it makes, so repair_design
# places its buffers on wire-load estimates (EST-0027). On the top it also
# counts antenna diodes as fanout, where sign-off does not: eco-24 put in 33
# buffers for 23 such nets, and once routed one of them, a sg13g2_buf_2,
# drove 462 fF at a 1.44 ns slew and set the worst path (-1.49 ns against
# -0.478 before the round). SWP_ECO_REPAIR_DESIGN=0 leaves the limits to the
# driver buffers below.
if {![env_var_equals SWP_ECO_REPAIR_DESIGN 0]} {
  repair_design -slew_margin $::env(SWP_ECO_SLEW_MARGIN) -cap_margin $::env(SWP_ECO_SLEW_MARGIN) -verbose
}
# one buffer for the slow macro inputs of each net
set slow_pins [dict create]
foreach pin [slow_macro_inputs] {
  dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $slow_pins {
  set index [incr ::eco_cell_index]
  puts "eco: [llength $pins] macro inputs on $net up to [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]] ns, buffered"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -buffer_name eco$::env(SWP_ECO_ROUND)_slew_$index -net_name eco$::env(SWP_ECO_ROUND)_slew_net_$index
}
# Nets that repair_design leaves over a slew or capacitance limit: it buffers
# along its own estimate of the wire, and a net that the router took round a
# macro reads far longer once extracted (the descriptor SRAM's A_DOUT[31],
# 139 fF against 64 at sign-off, top-18). With SWP_ECO_DRIVER_BUFFER, one such
# buffer next to the driver takes every load.
proc limit_violators {} {
  set file [file join $::env(REPORTS_DIR) 6_eco_limits_$::env(SWP_ECO_ROUND).rpt]
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $handle
  return [lsort -unique $pins]
}

if {[env_var_exists_and_non_empty SWP_ECO_DRIVER_BUFFER]} {
  set drivers [dict create]
  foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      puts "eco: port $name over its limit, not buffered"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "eco: $name over its limit has no single cell driver, not buffered"
      continue
    }
    dict set drivers [get_full_name $driver] $net
  }
  dict for {driver net} $drivers {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
    set index [incr ::eco_cell_index]
    puts "eco: $driver drives [get_full_name $net] over a limit, buffered at $location"
    insert_buffer -buffer_cell $::env(SWP_ECO_DRIVER_BUFFER) -net $net -load_pins $loads -location $location \
      -buffer_name eco$::env(SWP_ECO_ROUND)_drive_$index -net_name eco$::env(SWP_ECO_ROUND)_drive_net_$index
  }
}

# SWP_ECO_SETUP_ARGS restricts the setup repair's moves (sizing only on the
# top: every new buffer is a net to route again through a full channel), and
# SWP_ECO_SETUP_MARGIN (0 if unset) is the slack that it repairs to
# In the rounds of SWP_ECO_SIZE_ROUNDS the setup repair is eco_size.tcl's
# instead: sizing on the extracted parasitics up to SWP_ECO_SIZE_MARGIN (at
# most SWP_ECO_SIZE_MOVES moves), then a SWP_ECO_STAGE_BUFFER after each gate
# that no size can help and that takes more than SWP_ECO_STAGE_DELAY on a path
# still below that margin.
set size_round [expr {[env_var_exists_and_non_empty SWP_ECO_SIZE_ROUNDS]
  && $::env(SWP_ECO_ROUND) in $::env(SWP_ECO_SIZE_ROUNDS)}]
if {$setup_repair && $size_round} {
  source [file join [file dirname [info script]] eco_size.tcl]
  eco_size $::env(SWP_ECO_SIZE_MARGIN) $hold_margin $::env(SWP_ECO_SIZE_MOVES)
  report_state "after sizing"
  eco_stage_buffers $::env(SWP_ECO_SIZE_MARGIN) $::env(SWP_ECO_STAGE_DELAY) $::env(SWP_ECO_STAGE_BUFFER) \
    $::env(SWP_ECO_ROUND)
} elseif {$setup_repair} {
  set setup_args {}
  if {[env_var_exists_and_non_empty SWP_ECO_SETUP_ARGS]} {
    set setup_args $::env(SWP_ECO_SETUP_ARGS)
  }
  set setup_margin 0.0
  if {[env_var_exists_and_non_empty SWP_ECO_SETUP_MARGIN]} {
    set setup_margin $::env(SWP_ECO_SETUP_MARGIN)
  }
  repair_timing -setup -setup_margin $setup_margin -verbose {*}$setup_args
  report_state "after setup repair"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -verbose

# what repair_timing left (RSZ-0064): one delay cell at the endpoint, when
# the pin's setup slack can take it
foreach name [hold_endpoints $hold_margin] {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < 1.0} {
    puts "eco: $name misses hold and has no setup slack for a delay cell"
    continue
  }
  set net [get_nets -of_objects $pin]
  set index [incr ::eco_cell_index]
  # a hardened block's input on a port's net takes no buffer (RSZ-3017)
  if {[catch {insert_buffer -buffer_cell $::env(SWP_ECO_DELAY_CELL) -net $net -load_pins $pin \
      -buffer_name eco$::env(SWP_ECO_ROUND)_hold_$index -net_name eco$::env(SWP_ECO_ROUND)_hold_net_$index} message]} {
    puts "eco: $name misses hold and takes no delay cell: $message"
  }
}

# only new and resized cells move
set locked {}
foreach {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the sites that cells now cover, row by row
if {[llength $decaps]} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set covered [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set covered "[$box yMin] [expr {$x / $site_width}]" 1
    }
  }
  set restored 0
  set db [ord::get_db]
  foreach entry $decaps {
    lassign $entry name master orient x y
    set width [[$db findMaster $master] getWidth]
    set free 1
    for {set site_x $x} {$site_x < $x + $width} {incr site_x $site_width} {
      if {[dict exists $covered "$y [expr {$site_x / $site_width}]"]} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "eco: $restored of [llength $decaps] decap cells back in place"
}
check_placement -verbose
global_connect

# wires of every net whose pins were added, removed, resized or moved
set after [snapshot $block]
set edited [edited_boxes $block $cells_before [cell_snapshot $block]]
puts "eco: [llength $edited] cells added, resized or moved"
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
global_route -end_incremental

# nets that the global router could not restore from the old guides lose
# their wires there
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $changed} {
    lappend changed [$net getName]
  }
}

# Without SWP_ECO_NEIGHBOURS=keep (below), a net is routed again with every
# net that shares a routing cell and layer with it, those lose their wires,
# and the rest lose their guides for that pass, so that the router cannot move
# their wires. With SWP_ECO_NEIGHBOURS=local only the
# nets with a guide on SWP_ECO_NEIGHBOUR_LAYERS within SWP_ECO_NEIGHBOUR_REACH
# routing cells of an edited cell or a marker are routed again with them: on
# the top, the neighbours along the whole of each edited net were 45,724 of
# 66,536 nets for 7,310 edited ones, a full detailed route (eco-21).
set ::local_neighbours [env_var_equals SWP_ECO_NEIGHBOURS local]
set ::keep_neighbours [env_var_equals SWP_ECO_NEIGHBOURS keep]
set grid_x [[$block getGCellGrid] getGridX]
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set tech [[ord::get_db] getTech]
set guides [dict create]
foreach net [$block getNets] {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend boxes [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set guides [$net getName] $boxes
}

proc guide_cells {boxes pitch} {
  set cells {}
  foreach box $boxes {
    lassign $box layer via left bottom right top
    for {set x [expr {int($left / $pitch)}]} {$x <= int(($right - 1) / $pitch)} {incr x} {
      for {set y [expr {int($bottom / $pitch)}]} {$y <= int(($top - 1) / $pitch)} {incr y} {
        lappend cells "$layer $x $y"
      }
    }
  }
  return $cells
}

proc add_guides {net boxes tech} {
  foreach box $boxes {
    lassign $box layer via left bottom right top
    set rect [odb::Rect]
    $rect init $left $bottom $right $top
    odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] \
      $rect 0
  }
}

# routing cells within the reach of each box, by column and row
proc local_cells {boxes pitch} {
  set reach $::env(SWP_ECO_NEIGHBOUR_REACH)
  set cells [dict create]
  foreach box $boxes {
    lassign $box left bottom right top
    for {set x [expr {int($left / $pitch) - $reach}]} {$x <= int($right / $pitch) + $reach} {incr x} {
      for {set y [expr {int($bottom / $pitch) - $reach}]} {$y <= int($top / $pitch) + $reach} {incr y} {
        dict set cells "$x $y" 1
      }
    }
  }
  return $cells
}

# With SWP_ECO_NEIGHBOURS=keep every net keeps its wires and its guides, and
# only the named nets lose their wires: the router takes the others' wires as
# its starting route and may still move them to clear a marker. On the
# platform's gcd, routed by the stock flow and routed again untouched
# (scripts/eco_route_probe.tcl), the router read 24 markers in its first three
# passes and none in the fourth, at 9,168 um of wire against the flow's 9,167;
# with the wires of 43 of its nets destroyed it ended with none as well.
proc route_again {block names boxes guides pitch tech route_args} {
  if {$::keep_neighbours} {
    set count 0
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getGuides]] == 0 && [llength [dict get $guides $name]] > 0} {
        add_guides $net [dict get $guides $name] $tech
      }
      incr count
    }
    puts "eco: $count nets routed again, every other net's wires kept"
    detailed_route {*}$route_args
    return
  }
  set crowded [dict create]
  if {$::local_neighbours} {
    set crowded [local_cells $boxes $pitch]
  } else {
    foreach name $names {
      foreach cell [guide_cells [dict get $guides $name] $pitch] {
        dict set crowded $cell 1
      }
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set net_boxes [dict get $guides $name]
    set selected [expr {$name in $names}]
    if {!$selected && $::local_neighbours} {
      set low_boxes [lsearch -all -inline -index 0 -regexp $net_boxes "^([join $::env(SWP_ECO_NEIGHBOUR_LAYERS) |])\$"]
      foreach cell [guide_cells $low_boxes $pitch] {
        if {[dict exists $crowded [lrange $cell 1 2]]} {
          set selected 1
          break
        }
      }
    } elseif {!$selected} {
      foreach cell [guide_cells $net_boxes $pitch] {
        if {[dict exists $crowded $cell]} {
          set selected 1
          break
        }
      }
    }
    $net clearGuides
    if {!$selected} {
      continue
    }
    if {[llength $net_boxes] == 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    add_guides $net $net_boxes $tech
    incr count
  }
  puts "eco: [llength $names] nets and their neighbours, $count in all, routed again"
  detailed_route {*}$route_args
}

# signal nets in the router's markers, leaving out markers at nets with a
# non-default rule (the router holds their neighbours to the rule's spacing,
# sign-off to the LEF's)
proc marked_nets {block report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {srcs:(.*)} $line -> sources]} {
      continue
    }
    set found {}
    set rule 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        set rule 1
      } elseif {[$net getSigType] ni {POWER GROUND}} {
        lappend found [$net getName]
      }
    }
    if {!$rule} {
      lappend names {*}$found
    }
  }
  close $file
  return [lsort -unique $names]
}

# the markers' boxes in database units
proc marked_boxes {block report} {
  set unit [$block getDbUnitsPerMicron]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $line -> left bottom right top]} {
      lappend boxes [lmap value [list $left $bottom $right $top] {expr {round($value * $unit)}}]
    }
  }
  close $file
  return $boxes
}

foreach name $changed {
  set net [$block findNet $name]
  if {[llength [dict get $guides $name]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: net $name has no route guides"
  }
}
route_again $block $changed $edited $guides $pitch $tech $route_args
for {set pass 0} {$pass < 2} {incr pass} {
  set marked [marked_nets $block $::env(REPORTS_DIR)/6_eco_drc.rpt]
  if {[llength $marked] == 0} {
    break
  }
  route_again $block $marked [marked_boxes $block $::env(REPORTS_DIR)/6_eco_drc.rpt] $guides $pitch $tech $route_args
}
# Diodes, and the nets that they join or whose cells they move, routed again
# as above. The router alone could not finish them: the other nets had given
# up their guides, and slice-11's first round left 24 nets open.
# SWP_ECO_ANTENNA_ROUNDS (3 if unset) bounds the rounds; with 0 the round
# ends after its route and the antennas are left to a stage of their own.
set antenna_rounds 3
if {[env_var_exists_and_non_empty SWP_ECO_ANTENNA_ROUNDS]} {
  set antenna_rounds $::env(SWP_ECO_ANTENNA_ROUNDS)
}
for {set repair 0} {$repair < $antenna_rounds && [check_antennas]} {incr repair} {
  set before_diodes [snapshot $block]
  set cells_before_diodes [cell_snapshot $block]
  repair_antennas
  set touched {}
  dict for {name pins} [snapshot $block] {
    if {![dict exists $before_diodes $name] || [dict get $before_diodes $name] ne $pins} {
      lappend touched $name
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
  route_again $block $touched [edited_boxes $block $cells_before_diodes [cell_snapshot $block]] $guides $pitch $tech \
    $route_args
  set marked [marked_nets $block $::env(REPORTS_DIR)/6_eco_drc.rpt]
  if {[llength $marked] > 0} {
    route_again $block $marked [marked_boxes $block $::env(REPORTS_DIR)/6_eco_drc.rpt] $guides $pitch $tech $route_args
  }
}
# every net keeps its guides for a later round
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] > 0} {
    continue
  }
  add_guides $net [dict get $guides [$net getName]] $tech
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log
write_guides $guides_out
orfs_write_db $::env(RESULTS_DIR)/$::env(SWP_ECO_OUTPUT)
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
