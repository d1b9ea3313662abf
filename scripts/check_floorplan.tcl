# SWP_CHECK_CASE may name a script that changes the database first: a test case.

source flow/common/query.tcl

set failures 0
proc check {condition message} {
  if {!$condition} {
    incr ::failures
    puts "FAIL $message"
  }
}

proc near {a b {tolerance 0.5}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

if {![info exists ::env(SWP_CHECK_ODB)] || ![file readable $::env(SWP_CHECK_ODB)]} {
  error "check_floorplan: SWP_CHECK_ODB does not name a readable database"
}
read_db $::env(SWP_CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_floorplan: $::env(SWP_CHECK_ODB) holds no design"
}
if {[info exists ::env(SWP_CHECK_CASE)] && $::env(SWP_CHECK_CASE) ne ""} {
  puts "check_floorplan: case $::env(SWP_CHECK_CASE)"
  source $::env(SWP_CHECK_CASE)
}
set level [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach {name value} [list \
    die_left [[$block getDieArea] xMin] die_bottom [[$block getDieArea] yMin] \
    die_right [[$block getDieArea] xMax] die_top [[$block getDieArea] yMax] \
    core_left [[$block getCoreArea] xMin] core_bottom [[$block getCoreArea] yMin] \
    core_right [[$block getCoreArea] xMax] core_top [[$block getCoreArea] yMax]] {
  set $name [expr {$value / $micron}]
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc port_side {bterm} {
  global micron die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  if {[near [expr {[$box yMin] / $micron}] $die_bottom]} { return bottom }
  if {[near [expr {[$box yMax] / $micron}] $die_top]} { return top }
  if {[near [expr {[$box xMin] / $micron}] $die_left]} { return left }
  if {[near [expr {[$box xMax] / $micron}] $die_right]} { return right }
  return inside
}

proc port_centre {bterm} {
  global micron
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

proc ports_on {block patterns side low high} {
  foreach name [port_names $block $patterns] {
    set bterm [$block findBTerm $name]
    set found [port_side $bterm]
    lassign [port_centre $bterm] x y
    set along [expr {$side in {bottom top} ? $x : $y}]
    check [expr {$found eq $side && $along >= $low && $along <= $high}] \
      [format "pin %s lies on the %s edge at %.2f, not on the %s edge within %.2f to %.2f" $name $found $along $side $low $high]
  }
}

# routing layers: settings, and the layers of pins and supply pins
set top_signal_layer(swp_slice) Metal5
set top_signal_layer(swp_group) TopMetal1
set supply_pin_layer(swp_slice) TopMetal1
set supply_pin_layer(swp_group) TopMetal2
if {![info exists top_signal_layer($level)]} {
  error "check_floorplan: no targets for $level"
}
check [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2"}] "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), not Metal2"
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer($level)}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_signal_layer($level)"
set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_signal_layer($level)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        check [expr {[$layer getName] eq $supply_pin_layer($level)}] \
          "supply pin [$bterm getName] has a shape on [$layer getName], not $supply_pin_layer($level)"
      } else {
        check [expr {[$layer getRoutingLevel] <= $highest}] \
          "pin [$bterm getName] lies on [$layer getName], above $top_signal_layer($level)"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        check [expr {[[$wire getTechLayer] getRoutingLevel] <= $highest}] \
          "net [$net getName] has a wire on [[$wire getTechLayer] getName]"
      }
    }
  }
}

# keep-outs: no cell within a macro's halo
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set intruders 0
foreach macro $macros {
  lassign [box_of $macro] left bottom right top
  set left [expr {$left - $halo_x}]
  set right [expr {$right + $halo_x}]
  set bottom [expr {$bottom - $halo_y}]
  set top [expr {$top + $halo_y}]
  foreach cell $cells {
    lassign [box_of $cell] cell_left cell_bottom cell_right cell_top
    if {$cell_left < $right && $cell_right > $left && $cell_bottom < $top && $cell_top > $bottom} {
      incr intruders
      if {$intruders <= 10} {
        check 0 "cell [$cell getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders <= 10}] "[expr {$intruders - 10}] more cells lie within keep-outs"

# utilisation: cells as sized (without the buffers and delay cells that repair
# adds) and macros, over the core
set sized_area 0.0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {![regexp {^sg13g2_(buf|dlygate|antenna|fill|decap)} [$master getName]]} {
    set sized_area [expr {$sized_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set sized [expr {($sized_area + $macro_area) / $core_area}]
puts [format "utilisation %.1f%% as sized, %.1f%% as placed, core %.2f x %.2f um" \
  [expr {100 * $sized}] [expr {100 * ($placed_area + $macro_area) / $core_area}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

if {$level eq "swp_slice"} {
  check [expr {$::env(SWP_UTILIZATION) == 0.53}] "SWP_UTILIZATION is $::env(SWP_UTILIZATION), not 0.53"
  check [expr {abs($sized - 0.53) <= 0.03}] [format "utilisation as sized is %.1f%%, not 53%%" [expr {100 * $sized}]]

  # state SRAM centred on the south edge, pins north; parameter SRAM at the northwest
  set state [instances_of $block RM_IHPSG13_1P_256x64_*]
  set parameters [instances_of $block RM_IHPSG13_1P_256x32_*]
  check [expr {[llength $state] == 1 && [llength $parameters] == 1}] "expected one state and one parameter SRAM"
  lassign [box_of $state] state_left state_bottom state_right state_top
  lassign [box_of $parameters] parameters_left parameters_bottom parameters_right parameters_top
  check [expr {[$state getOrient] eq "MX"}] "state SRAM is [$state getOrient], not MX"
  check [near $state_bottom $core_bottom] "state SRAM is not on the south core edge"
  check [near [expr {$state_left + $state_right}] [expr {$core_left + $core_right}] 1.0] "state SRAM is not centred"
  check [expr {[$parameters getOrient] eq "R0"}] "parameter SRAM is [$parameters getOrient], not R0"
  check [expr {[near $parameters_left $core_left] && [near $parameters_top $core_top]}] \
    "parameter SRAM is not at the northwest corner of the core"

  # link pins beside the state SRAM, top interface east of the parameter SRAM
  ports_on $block {rx_a_* tx_a_*} bottom $die_left $state_left
  ports_on $block {rx_b_* tx_b_*} bottom $state_right $die_right
  set group {rst_n fbw_* dec_* deq_* fbr_* pcf_* cfg_* scan_* mbist_*}
  ports_on $block $group top $parameters_right [expr {$parameters_right + $halo_x + 380}]
  set group_xs {}
  foreach name [port_names $block $group] {
    lappend group_xs [lindex [port_centre [$block findBTerm $name]] 0]
  }
  set group_centre [expr {([tcl::mathfunc::min {*}$group_xs] + [tcl::mathfunc::max {*}$group_xs]) / 2}]
  ports_on $block clk top [expr {$group_centre - 10}] [expr {$group_centre + 10}]
  set expected_chains {clk {0 1 2 3}}
} else {
  # slices in a row along the south edge, R0, the set gap apart
  set slices [instances_of $block swp_slice]
  check [expr {[llength $slices] == 4}] "expected four slices, found [llength $slices]"
  check [expr {$::env(SWP_SLICE_GAP) <= 30.0}] "SWP_SLICE_GAP is $::env(SWP_SLICE_GAP), over 30 um"
  set previous_right {}
  foreach slice $slices {
    lassign [box_of $slice] left bottom right top
    check [expr {[$slice getOrient] eq "R0"}] "[$slice getName] is [$slice getOrient], not R0"
    check [near $bottom $core_bottom] "[$slice getName] is not on the south core edge"
    if {$previous_right ne ""} {
      check [near [expr {$left - $previous_right}] $::env(SWP_SLICE_GAP) 0.05] \
        [format "[$slice getName] is %.2f um from its western neighbour" [expr {$left - $previous_right}]]
      foreach cell $cells {
        lassign [box_of $cell] cell_left cell_bottom cell_right cell_top
        check [expr {!($cell_left < $left && $cell_right > $previous_right && $cell_bottom < $top)}] \
          "cell [$cell getName] lies in the channel west of [$slice getName]"
      }
    }
    set previous_right $right
  }
  set slice_top [lindex [box_of [lindex $slices 0]] 3]
  check [near [expr {$core_right - $core_left}] [expr {4 * ($right - $left) + 3 * $::env(SWP_SLICE_GAP)}] 0.05] \
    "core width is not four slices and three gaps"

  # bank row N flush with the north edge, row M mirrored 220 um below it
  set banks [instances_of $block RM_IHPSG13_1P_256x64_*]
  set per_row [expr {[llength $banks] / 2}]
  check [expr {[llength $banks] >= 6 && [llength $banks] % 2 == 0}] "expected an even bank count, found [llength $banks]"
  for {set index 0} {$index < $per_row} {incr index} {
    set north [lindex $banks $index]
    set south [lindex $banks [expr {$index + $per_row}]]
    lassign [box_of $north] north_left north_bottom north_right north_top
    lassign [box_of $south] south_left south_bottom south_right south_top
    check [expr {[$north getOrient] eq "R0"}] "[$north getName] is [$north getOrient], not R0"
    check [near $north_top $core_top] "[$north getName] is not flush with the north core edge"
    check [expr {[$south getOrient] eq "MX"}] "[$south getName] is [$south getOrient], not MX"
    check [near $south_left $north_left] "[$south getName] is not under [$north getName]"
    check [near [expr {$north_bottom - $south_top}] 220.0 5.0] \
      [format "channel under [$north getName] is %.1f um, not 220" [expr {$north_bottom - $south_top}]]
  }

  # two-port SRAMs in the queue region near the centre, pins facing south
  set row_m_bottom [lindex [box_of [lindex $banks $per_row]] 1]
  foreach pattern {RM_IHPSG13_2P_256x32_* RM_IHPSG13_2P_256x16_*} {
    set memory [instances_of $block $pattern]
    check [expr {[llength $memory] == 1}] "expected one $pattern"
    lassign [box_of $memory] left bottom right top
    check [expr {[$memory getOrient] eq "R0"}] "[$memory getName] is [$memory getOrient], not R0"
    check [expr {$bottom >= $slice_top && $top <= $row_m_bottom}] "[$memory getName] is not in the queue region"
    check [expr {abs(($left + $right) / 2 - ($core_left + $core_right) / 2) <= 800}] "[$memory getName] is not near the centre"
  }

  # link pins under their slices, the rest on the west edge beside the strip,
  # clock at the northwest corner
  foreach slice $slices {
    lassign [box_of $slice] left bottom right top
    foreach iterm [$slice getITerms] {
      if {![regexp {^(rx|tx)_} [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        ports_on $block [list [$bterm getName]] bottom $left $right
      }
    }
  }
  ports_on $block {reg_* time_* rst_n scan_* mbist_*} left $slice_top $die_top
  ports_on $block clk left [expr {$die_top - 50}] $die_top
  set expected_chains {clk {16 17 18 19} reg_clk {20}}
}

# scan: walk each chain back from its output port
# the driver of a net through buffers, and the net where the walk stopped
proc upstream {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# A synchroniser's first stage: its data comes from another clock or a constant,
# and besides the scan path it feeds the data input of one flop and nothing else.
proc first_stage {inst clock} {
  set driver [lindex [upstream [[$inst findITerm D] getNet]] 0]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![string match sg13g2_tie* [[$source getMaster] getName]]} {
    if {![[$source getMaster] isSequential] || [$source findITerm CLK] eq "NULL"} {
      return 0
    }
    if {[lindex [clock_port [$source findITerm CLK]] 0] eq $clock} {
      return 0
    }
  }
  set data_loads 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    if {$pin eq "SCD" || [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      continue
    }
    if {$pin ne "D" || ![[$load getMaster] isSequential]} {
      return 0
    }
    incr data_loads
  }
  return [expr {$data_loads == 1}]
}

array unset ::scan_clock_of_net
set in_chain [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
    continue
  }
  incr chain_count
  lassign [upstream [$bterm getNet]] driver net
  set flops {}
  set through ""
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
      set through "[$inst getName] chain $inner"
      lassign [upstream [[$inst findITerm "scan_in\[$inner\]"] getNet]] driver net
      continue
    }
    if {![scan_flop $inst]} {
      check 0 "chain $port reaches [$inst getName], which is no scan flop"
      break
    }
    lappend flops $inst
    dict incr in_chain [$inst getName]
    lassign [upstream [[$inst findITerm SCD] getNet]] driver net
  }
  set starts_at {}
  if {$net ne "NULL"} {
    foreach source [$net getBTerms] {
      lappend starts_at [$source getName]
    }
  }
  check [expr {"scan_in\[$port\]" in $starts_at}] "chain $port does not start at scan_in\[$port\]"
  if {$through ne ""} {
    check [expr {[llength $flops] == 0}] "chain $port has flops of this level around $through"
    puts "scan chain $port: through $through"
    continue
  }
  if {[llength $flops] == 0} {
    check 0 "scan_out\[$port\] is driven by no chain"
    continue
  }
  set clock [lindex [clock_port [[lindex $flops 0] findITerm CLK]] 0]
  foreach inst $flops {
    check [expr {[lindex [clock_port [$inst findITerm CLK]] 0] eq $clock}] "chain $port mixes clocks at [$inst getName]"
    check [expr {[[$inst findITerm SCE] getNet] ne "NULL"}] "[$inst getName] has no scan enable"
  }
  check [expr {![first_stage [lindex $flops 0] $clock]}] \
    "chain $port ends on [[lindex $flops 0] getName], a synchroniser's first stage"
  check [expr {[dict exists $expected_chains $clock] && $port in [dict get $expected_chains $clock]}] \
    "chain $port is on $clock, which the plan does not give it"
  puts "scan chain $port: $clock, [llength $flops] flops"
}
set expected_count [expr {[llength [concat {*}[dict values $expected_chains]]] + ($level eq "swp_group" ? 16 : 0)}]
check [expr {$chain_count == $expected_count}] "$chain_count scan outputs, not $expected_count"
# a spare flop has its data tied and drives nothing
proc spare_flop {inst} {
  set driver [lindex [upstream [[$inst findITerm D] getNet]] 0]
  set q [[$inst findITerm Q] getNet]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] &&
    ($q eq "NULL" || [llength [$q getITerms]] == 1)}]
}
foreach inst $cells {
  if {[scan_flop $inst] && [spare_flop $inst]} {
    continue
  }
  if {[scan_flop $inst]} {
    check [dict exists $in_chain [$inst getName]] "scan flop [$inst getName] is in no chain"
    check [expr {![dict exists $in_chain [$inst getName]] || [dict get $in_chain [$inst getName]] == 1}] \
      "scan flop [$inst getName] is in several chains"
  } elseif {[[$inst getMaster] isSequential] && ![string match *gcp* [[$inst getMaster] getName]]} {
    check 0 "flop [$inst getName] is no scan flop"
  }
}

if {$failures > 0} {
  error "check_floorplan: $failures failures in $::env(SWP_CHECK_ODB)"
}
puts "check_floorplan: $::env(SWP_CHECK_ODB) meets the floorplan and scan targets"
