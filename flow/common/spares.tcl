# Spare groups for metal-only changes, on a grid no coarser than
# SWP_SPARE_PITCH so that every cell lies within 150 um of one. Inputs are tied
# and outputs left open. The gates are dont_touch. The flop is not, because the
# tree builder stops on a dont_touch sink, and it hangs on the level's clock so
# that a change can use it without a new clock branch.
source flow/common/query.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

# group contents, each input with its tie (a tie cell drives at most 8 inputs)
set group {
  nand_0 sg13g2_nand2_1 {A low_0 B low_0}
  nand_1 sg13g2_nand2_1 {A low_0 B low_0}
  nor_0 sg13g2_nor2_1 {A low_0 B low_0}
  nor_1 sg13g2_nor2_1 {A low_0 B low_0}
  inv_0 sg13g2_inv_1 {A low_1}
  inv_1 sg13g2_inv_1 {A low_1}
  mux sg13g2_mux2_1 {A0 low_1 A1 low_1 S low_1}
  flop sg13g2_sdfrbp_1 {D low_1 SCD low_1 SCE low_1 RESET_B high CLK clock}
}
set ties {low_0 sg13g2_tielo L_LO low_1 sg13g2_tielo L_LO high sg13g2_tiehi L_HI}

set clock_bterm [$block findBTerm $::env(SWP_SPARE_CLOCK)]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  error "spares: no clock port $::env(SWP_SPARE_CLOCK)"
}
set clock_net [$clock_bterm getNet]

# group width, for the keep-outs
set group_width 0.0
foreach {name master_name pins} $group {
  set group_width [expr {$group_width + [[$db findMaster $master_name] getWidth] / $micron}]
}
foreach {name master_name pin} $ties {
  set group_width [expr {$group_width + [[$db findMaster $master_name] getWidth] / $micron}]
}

# placement blockages (the macros' keep-outs), widened so that a whole group
# fits beside them
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / $micron - $group_width}] [expr {[$box yMin] / $micron - 4.0}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron + 4.0}]]
}

# the nearest point to x y that lies in the core and outside every keep-out
proc spare_site {x y keepouts core_box} {
  lassign $core_box core_left core_bottom core_right core_top
  set candidates [list [list $x $y]]
  foreach box $keepouts {
    lassign $box left bottom right top
    lappend candidates [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]
  }
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {$cx < $core_left || $cx > $core_right || $cy < $core_bottom || $cy > $core_top} {
      continue
    }
    set free 1
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$cx > $left && $cx < $right && $cy > $bottom && $cy < $top} {
        set free 0
        break
      }
    }
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$free && ($best eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free place near $x $y"
  }
  return $best
}

# Where rows cover only part of the core (the top has none over its slices),
# a group goes to the nearest row segment that holds it, and a grid point
# with no such row within half a pitch gets no group.
proc row_site {x y row_boxes group_width limit} {
  set best {}
  set best_distance {}
  foreach box $row_boxes {
    lassign $box left bottom right top
    if {$right - $left < $group_width} {
      continue
    }
    set cx [expr {min(max($x, $left), $right - $group_width)}]
    set distance [expr {hypot($cx - $x, $bottom - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $cx $bottom]
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $limit} {
    return {}
  }
  return $best
}

set row_boxes {}
if {[info exists ::env(SWP_SPARE_ROWS)] && $::env(SWP_SPARE_ROWS)} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}

# grid centres
set pitch $::env(SWP_SPARE_PITCH)
set columns [expr {int(ceil(($core_right - $core_left) / $pitch))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $pitch))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $core_bottom) / $rows}]
set core_box [list $core_left $core_bottom [expr {$core_right - $group_width}] [expr {$core_top - 4.0}]]

set count 0
set untouchable {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $step_x - $group_width / 2}]
    set y [expr {$core_bottom + ($row + 0.5) * $step_y}]
    if {[llength $row_boxes]} {
      set site [row_site $x $y $row_boxes $group_width [expr {$pitch / 2.0}]]
      if {$site eq ""} {
        continue
      }
      lassign $site x y
    } else {
      lassign [spare_site $x $y $keepouts $core_box] x y
    }
    set prefix "spare_${row}_${column}"

    # tie cells first, then the group in a line; detailed placement legalises them
    set nets [dict create clock $clock_net]
    foreach {name master_name pin} $ties {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$name"]
      set net [odb::dbNet_create $block "${prefix}_tie_$name"]
      [$inst findITerm $pin] connect $net
      $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $inst setPlacementStatus PLACED
      lappend untouchable $inst
      dict set nets $name $net
      set x [expr {$x + [[$inst getMaster] getWidth] / $micron}]
    }
    foreach {name master_name pins} $group {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$name"]
      foreach {pin source} $pins {
        [$inst findITerm $pin] connect [dict get $nets $source]
      }
      $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $inst setPlacementStatus PLACED
      if {![[$inst getMaster] isSequential]} {
        lappend untouchable $inst
      }
      set x [expr {$x + [[$inst getMaster] getWidth] / $micron}]
    }
    incr count
  }
}
puts [format "spares: %d groups on a %.1f x %.1f um grid" $count $step_x $step_y]

# supplies first: global_connect skips dont_touch instances
source flow/common/connect_supplies.tcl
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
