source flow/common/query.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set ::trunk_buffer [$db findMaster $::env(SWP_TRUNK_BUFFER)]
set ::trunk_spacing $::env(SWP_TRUNK_SPACING)

# The kit's clock wire (0.145 fF/um) is well under what the routed top reads,
# since its clock nets run mostly on Metal5 and TopMetal1 among the crossbar's
# wires. The tree is estimated with the layer values of the top's global
# route, averaged by direction over the layers that clock nets take.
source flow/swp_group/layer_rc.tcl
foreach corner $::env(CORNERS) {
  set_wire_rc -clock -corner $corner -layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
}

proc centre_of {box} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# a buffer of the tree at a point, from one net to a new one
proc add_tree_buffer {name x y input} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_buffer $name]
  set width [$::trunk_buffer getWidth]
  set height [$::trunk_buffer getHeight]
  $inst setLocation [expr {round($x * $micron) - $width / 2}] [expr {round($y * $micron) - $height / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  # global_connect skips dont_touch cells, so the supplies are joined here
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  $inst setDoNotTouch 1
  lappend ::tree_nets $output
  return $output
}

# Repeaters at equal steps along a path of corner points, so that paths of
# equal length get equal stages. Returns the net at the path's end.
proc add_path {prefix input points} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {int(ceil($length / $::trunk_spacing)) - 1}]
  set step [expr {$length / ($count + 1)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set remaining [expr {$index * $step}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $segment} {
        set fraction [expr {$segment > 0 ? $remaining / $segment : 0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set remaining [expr {$remaining - $segment}]
    }
    set net [add_tree_buffer ${prefix}_$index $x $y $net]
  }
  puts [format "clock path %s: %.1f um, %d repeaters" $prefix $length $count]
  return $net
}

set ::tree_nets {}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [centre_of [$clock_port getBBox]] port_x port_y

# slice clock pins, west to east
set slice_pins {}
set slice_top 0.0
foreach slice [instances_of $block swp_slice] {
  set pin [$slice findITerm clk]
  lassign [centre_of [$pin getBBox]] x y
  lappend slice_pins [list $x $y $pin]
  set slice_top [expr {max($slice_top, [[$slice getBBox] yMax] / $micron)}]
}
set slice_pins [lsort -real -index 0 $slice_pins]
if {[llength $slice_pins] != 4} {
  error "clock trunk: expected four slices, found [llength $slice_pins]"
}

# bank rows: row M is the lower one, the channel lies between the rows
set rows {}
foreach bank [instances_of $block RM_IHPSG13_1P_256x64_*] {
  lappend rows [list {*}[box_of $bank]]
}
set row_m_bottom [tcl::mathfunc::min {*}[lmap box $rows {lindex $box 1}]]
set row_n_bottom [tcl::mathfunc::max {*}[lmap box $rows {lindex $box 1}]]
set row_m {}
set row_n {}
foreach box $rows {
  if {[lindex $box 1] == $row_m_bottom} {
    lappend row_m $box
  } elseif {[lindex $box 1] == $row_n_bottom} {
    lappend row_n $box
  }
}
set row_m [lsort -real -index 0 $row_m]
set row_n [lsort -real -index 0 $row_n]
set row_m_top [tcl::mathfunc::max {*}[lmap box $row_m {lindex $box 3}]]
set channel_y [expr {($row_m_top + $row_n_bottom) / 2}]

# gaps of row M, the outer ones included
set gaps {}
set edge $core_left
foreach box $row_m {
  lappend gaps [expr {($edge + [lindex $box 0]) / 2}]
  set edge [lindex $box 2]
}
lappend gaps [expr {($edge + $core_right) / 2}]
set west_gap_n [expr {($core_left + [lindex $row_n 0 0]) / 2}]

# The tree's lower level runs through the queue region just above the slices.
set queue_y [expr {$slice_top + 40.0}]

# Each pair of slices has its branch point midway between its two pins, reached
# through the row M gap nearest to it. The root sits where both branches are
# equally long.
set midpoints {}
set drops {}
foreach {west east} $slice_pins {
  set midpoint [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
  set nearest [lindex $gaps 0]
  foreach gap $gaps {
    if {abs($gap - $midpoint) < abs($nearest - $midpoint)} {
      set nearest $gap
    }
  }
  lappend midpoints $midpoint
  lappend drops $nearest
}
lassign $midpoints midpoint_west midpoint_east
lassign $drops drop_west drop_east
set root_x [expr {($drop_west + $drop_east + abs($midpoint_east - $drop_east) - abs($midpoint_west - $drop_west)) / 2}]
if {$root_x <= $drop_west || $root_x >= $drop_east} {
  error "clock trunk: root at $root_x lies outside the drops at $drop_west and $drop_east"
}
puts [format "clock root at %.1f %.1f, drops at %.1f and %.1f, branch points at %.1f and %.1f, queue level %.1f" \
  $root_x $channel_y $drop_west $drop_east $midpoint_west $midpoint_east $queue_y]

# trunk from the corner pin down the west gap of row N and east along the channel
set trunk_start [add_tree_buffer clk_trunk_0 [expr {$core_left + 6.0}] $port_y $clock_net]
set trunk_end [add_path clk_trunk $trunk_start \
  [list [expr {$core_left + 6.0}] $port_y $west_gap_n $port_y $west_gap_n $channel_y $root_x $channel_y]]
set root_net [add_tree_buffer clk_root $root_x $channel_y $trunk_end]

# H-tree: root to the pair branch points through the gaps, then to each slice pin
set slice_nets {}
set leaf_ends {}
foreach side {west east} midpoint $midpoints drop $drops pair [list [lrange $slice_pins 0 1] [lrange $slice_pins 2 3]] {
  set branch_end [add_path clk_branch_$side $root_net \
    [list $root_x $channel_y $drop $channel_y $drop $queue_y $midpoint $queue_y]]
  set pair_net [add_tree_buffer clk_pair_$side $midpoint $queue_y $branch_end]
  foreach pin $pair {
    set index [lsearch -exact -index 2 $slice_pins [lindex $pin 2]]
    set leaf_end [add_path clk_leaf_$index $pair_net [list $midpoint $queue_y [lindex $pin 0] $queue_y]]
    lappend leaf_ends $leaf_end
    lappend slice_nets [add_tree_buffer clk_slice_$index [lindex $pin 0] $queue_y $leaf_end]
  }
}

# The tap of the top's own sinks in each slice's column is fed beside the slice
# pin's driver, one stage ahead of the slice pin. The top's trees then start
# early enough for the gated branches, and the early ones are delayed after
# the tree.
set top_nets {}
foreach pin $slice_pins slice_net $slice_nets leaf_end $leaf_ends index {0 1 2 3} {
  set iterm [lindex $pin 2]
  $iterm disconnect
  $iterm connect $slice_net
  lappend top_nets [add_tree_buffer clk_top_$index [expr {[lindex $pin 0] + 8.0}] $queue_y $leaf_end]
}

# The top's sinks above the middle of row M get taps of their own on the
# channel, from a second root midway between the pair branch points. With one
# tap a column, the tree builder put branch buffers in the channel for
# registers in the queue region, and the router took those nets round the bank
# row. On top-17 one of them, 627 um across, was routed as 2,091 um and put its
# registers about 1 ns late.
set row_m_middle [expr {($row_m_bottom + $row_m_top) / 2}]
set channel_root_x [expr {($midpoint_west + $midpoint_east) / 2}]
set channel_root_net [add_tree_buffer clk_channel_root $channel_root_x $channel_y $trunk_end]
set channel_nets {}
foreach side {west east} midpoint $midpoints pair [list [lrange $slice_pins 0 1] [lrange $slice_pins 2 3]] {
  set branch_end [add_path clk_channel_$side $channel_root_net [list $channel_root_x $channel_y $midpoint $channel_y]]
  set pair_net [add_tree_buffer clk_channel_pair_$side $midpoint $channel_y $branch_end]
  foreach pin $pair {
    set index [lsearch -exact -index 2 $slice_pins [lindex $pin 2]]
    set leaf_end [add_path clk_channel_leaf_$index $pair_net [list $midpoint $channel_y [lindex $pin 0] $channel_y]]
    lappend channel_nets [add_tree_buffer clk_top_channel_$index [lindex $pin 0] $channel_y $leaf_end]
  }
}

# the tree builder moves the taps, and cts.tcl puts them back here
set ::tap_places {}
foreach net [concat $top_nets $channel_nets] {
  set tap [[net_driver $net] getInst]
  dict set ::tap_places [$tap getName] [$tap getLocation]
}

# A clock gate's registers can lie a millimetre or more apart, and the tree
# below such a gate arrives over a nanosecond after the ungated registers. The
# registers are grouped by reach from a first one. The gate keeps the group
# nearest to it, every other group gets a copy of the gate, and each gate is
# moved among its group. The gates are then leaves of the column trees and the
# trees below them stay short.
set reach [expr {$::env(SWP_GATE_REACH) * $micron}]
set copies 0
foreach gate [instances_of $block *gcp*] {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups {}
  foreach sink [lsort -integer -index 0 $sinks] {
    lassign $sink x y iterm
    set index 0
    foreach group $groups {
      lassign $group seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        break
      }
      incr index
    }
    if {$index == [llength $groups]} {
      lappend groups [list $x $y {}]
    }
    lset groups $index 2 end+1 $iterm
  }

  lassign [$gate getLocation] gate_x gate_y
  set own_group [lindex [lsort -integer -index 1 [lmap group $groups {
    list $group [expr {abs([lindex $group 0] - $gate_x) + abs([lindex $group 1] - $gate_y)}]
  }]] 0 0]
  foreach group $groups {
    if {$group eq $own_group} {
      set group_gate $gate
    } else {
      incr copies
      set group_gate [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copies]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          [$group_gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_copy_$copies]
      $copy_net setSigType CLOCK
      [$group_gate findITerm GCLK] connect $copy_net
      foreach iterm [lindex $group 2] {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $group 2] {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $group 2]]
    $group_gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $group_gate setPlacementStatus PLACED
  }
}
puts "clock gate copies: $copies"

set slice_xs [lmap pin $slice_pins {lindex $pin 0}]
set moved 0
set channel_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] eq "clk_trunk_0"} {
    continue
  }
  lassign [centre_of [$iterm getBBox]] x y
  set column 0
  foreach slice_x $slice_xs index {0 1 2 3} {
    if {abs($x - $slice_x) < abs($x - [lindex $slice_xs $column])} {
      set column $index
    }
  }
  $iterm disconnect
  if {$y > $row_m_middle} {
    $iterm connect [lindex $channel_nets $column]
    incr channel_sinks
  } else {
    $iterm connect [lindex $top_nets $column]
  }
  incr moved
}
puts "top clock sinks moved to the column taps: $moved, $channel_sinks of them to the channel taps"

# trunk and H-tree: double width and spacing, untouched by repair
create_ndr -name clock_trunk -width {Metal5 *2 TopMetal1 *2} -spacing {Metal5 *2 TopMetal1 *2}
foreach net [concat [list $clock_net] $::tree_nets] {
  if {[lsearch -exact [concat $top_nets $channel_nets] $net] >= 0} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}

# The tree builder works below the taps, below each clock gate and on
# reg_clk. Nets left out of the list keep the trunk and H-tree as built here.
# It splits the list at spaces, so the names go as one plain string.
set tree_roots [lmap net [concat $top_nets $channel_nets] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]]} {
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_roots [[[$block findBTerm reg_clk] getNet] getName]
# With only sg13g2_buf_16 (its own choice) the tree builder filled the read
# engines' corner of the queue region until legalisation failed.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $tree_roots]]
puts "tree builder roots: [llength $tree_roots]"
