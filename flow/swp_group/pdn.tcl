source flow/common/supplies.tcl
source flow/common/query.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set die_right [expr {[[$block getDieArea] xMax] / double($micron)}]
set slices [instances_of $block swp_slice]
set memories {}
foreach inst [instances_of $block RM_IHPSG13_*] {
  lappend memories [[$inst getMaster] getName]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc draw {net layer left bottom right top} {
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [dbu $left] [dbu $bottom] [dbu $right] [dbu $top] STRIPE
}

# TopVia2 array filling a box by the kit's rule: 0.9 um cuts at a 1.96 um pitch,
# at least 0.55 um inside both metals
proc top_vias {net left bottom right top} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set columns [expr {int(($right - $left - 1.1 + 1.06) / 1.96)}]
  set rows [expr {int(($top - $bottom - 1.1 + 1.06) / 1.96)}]
  if {$columns < 1 || $rows < 1} {
    return
  }
  set width [dbu [expr {$right - $left}]]
  set height [dbu [expr {$top - $bottom}]]
  set name "top_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize [dbu 0.9]
    $params setYCutSize [dbu 0.9]
    $params setXCutSpacing [dbu 1.06]
    $params setYCutSpacing [dbu 1.06]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set enclosure_x [expr {($width - $columns * [dbu 0.9] - ($columns - 1) * [dbu 1.06]) / 2}]
    set enclosure_y [expr {($height - $rows * [dbu 0.9] - ($rows - 1) * [dbu 1.06]) / 2}]
    $params setXBottomEnclosure $enclosure_x
    $params setYBottomEnclosure $enclosure_y
    $params setXTopEnclosure $enclosure_x
    $params setYTopEnclosure $enclosure_y
    $via setViaParams $params
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire $via [dbu [expr {($left + $right) / 2}]] [dbu [expr {($bottom + $top) / 2}]] STRIPE
}

# a finger over each slice supply pin (a full-height TopMetal1 strap): net and centre
set fingers {}
foreach slice $slices {
  if {[$slice getOrient] ne "R0"} {
    error "slice [$slice getName] is not in R0"
  }
  set slice_left [lindex [box_of $slice] 0]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getDY] > 10 * [$box getDX]} {
          lappend fingers [list [[$iterm getNet] getName] \
            [expr {$slice_left + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]]
        }
      }
    }
  }
}

# Two pins of one net face each other across a channel between slices. A finger
# of the other net goes between them, as near the channel's centre as the spacing
# to both allows.
set finger_width 24.0
set spacing 6.0
set fingers [lsort -real -index 1 $fingers]
foreach west [lrange $fingers 0 end-1] east [lrange $fingers 1 end] {
  if {[lindex $west 0] ne [lindex $east 0]} {
    continue
  }
  set low [expr {[lindex $west 1] + $finger_width + $spacing}]
  set high [expr {[lindex $east 1] - $finger_width - $spacing}]
  foreach west_slice [lrange $slices 0 end-1] east_slice [lrange $slices 1 end] {
    set centre [expr {([lindex [box_of $west_slice] 2] + [lindex [box_of $east_slice] 0]) / 2}]
    if {$centre > [lindex $west 1] && $centre < [lindex $east 1]} {
      set other [expr {[lindex $west 0] eq "VDD" ? "VSS" : "VDD"}]
      lappend fingers [list $other [expr {min(max($centre, $low), $high)}]]
    }
  }
}
set fingers [lsort -real -index 1 $fingers]

# The chip's ring meets each rail at five points on the north edge, at odd tenths
# of the die's width, VDD 56.7 um and VSS 16.7 um below the core's top edge. A
# TopMetal2 bus centred on each row of taps carries their current east and west,
# and TopMetal2 fingers hang from the buses to the south edge, over the slices'
# pins, so no current runs far on TopMetal1. The VSS fingers stop short of the VDD
# bus and pass under it on TopMetal1. No shape is wider than 28 um: above 30 um
# the kit wants slits (Slt.c).
set bus_width 28.0
set tap_y [dict create VDD [expr {$core_top - 56.7}] VSS [expr {$core_top - 16.7}]]
dict for {net y} $tap_y {
  draw $net TopMetal2 0 [expr {$y - $bus_width / 2}] $die_right [expr {$y + $bus_width / 2}]
}
set vdd_bus_bottom [expr {[dict get $tap_y VDD] - $bus_width / 2}]
set vss_bus_bottom [expr {[dict get $tap_y VSS] - $bus_width / 2}]
set finger_top [dict create VDD [expr {$vdd_bus_bottom + $bus_width}] VSS [expr {$vdd_bus_bottom - $spacing}]]
foreach finger $fingers {
  lassign $finger net x
  draw $net TopMetal2 [expr {max($x - $finger_width / 2, 0)}] $core_bottom \
    [expr {min($x + $finger_width / 2, $die_right)}] [dict get $finger_top $net]
}

# supply pins: the taps, on a 0.1 um grid
dict for {net y} $tap_y {
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $port setIoType INOUT
  $port setSigType [[$block findNet $net] getSigType]
  set pin [odb::dbBPin_create $port]
  foreach tenth {1 3 5 7 9} {
    set x [expr {round($die_right * $tenth) / 10.0}]
    odb::dbBox_create $pin [$tech findLayer TopMetal2] [dbu [expr {$x - 5}]] [dbu [expr {$y - 5}]] \
      [dbu [expr {$x + 5}]] [dbu [expr {$y + 5}]]
  }
  $pin setPlacementStatus FIRM
}

# the fingers, met by the straps below and by the slices' pins
define_pdn_grid -name fingers -existing

# Rows get Metal1 rails, fed by a TopMetal1 strap under each finger.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
set straps $fingers

# Where no strap of a rail reaches the rows in a gap of a bank row, the gap gets
# one a quarter of its width from the centre, away from the other rail. pdngen
# would otherwise put one at the centre, where the clock tree drops through row M.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set bank_rows [dict create]
foreach bank [instances_of $block RM_IHPSG13_1P_256x64_*] {
  dict lappend bank_rows [lindex [box_of $bank] 1] [box_of $bank]
}
dict for {row_y boxes} $bank_rows {
  set edge $core_left
  foreach box [concat [lsort -real -index 0 $boxes] [list [list $core_right 0 $core_right 0]]] {
    set centre [expr {($edge + [lindex $box 0]) / 2}]
    set quarter [expr {([lindex $box 0] - $edge) / 4}]
    foreach net {VDD VSS} {
      set reached 0
      set others {}
      foreach strap $straps {
        lassign $strap strap_net x
        if {$x > $edge + $halo && $x < [lindex $box 0] - $halo} {
          if {$strap_net eq $net} {
            set reached 1
          } else {
            lappend others $x
          }
        }
      }
      if {$reached} {
        continue
      }
      set x [expr {$centre - $quarter}]
      foreach other $others {
        if {abs($other - $x) < $quarter} {
          set x [expr {$centre + $quarter}]
        }
      }
      lappend straps [list $net $x]
    }
    set edge [lindex $box 2]
  }
}
foreach strap [lsort -unique $straps] {
  lassign $strap net x
  add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 140.0 -number_of_straps 1 -nets $net \
    -offset [format %.2f [expr {$x - $core_left}]]
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -macro -name memories -cells [lsort -unique $memories] -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 7.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Underpasses: each VSS strap widens to its finger's width from 20 um below the
# finger's end to the VSS bus. They are drawn after pdngen, which builds no Metal1
# vias to a wider shape drawn before it (PDN-0110). Their TopVia2 arrays keep clear
# of the strap's own. The definitions are then cleared, so the flow's own pdngen
# call finds nothing more to build.
foreach finger $fingers {
  lassign $finger net x
  if {$net ne "VSS"} {
    continue
  }
  set left [expr {max($x - $finger_width / 2, $core_left)}]
  set right [expr {min($x + $finger_width / 2, $core_right)}]
  set bottom [expr {[dict get $finger_top VSS] - 20.0}]
  draw VSS TopMetal1 $left $bottom $right [expr {$vss_bus_bottom + $bus_width}]
  foreach {from to} [list $left [expr {$x - 3.0}] [expr {$x + 3.0}] $right] {
    top_vias VSS $from $bottom $to [dict get $finger_top VSS]
    top_vias VSS $from $vss_bus_bottom $to [expr {$vss_bus_bottom + $bus_width}]
  }
}
pdngen -reset
