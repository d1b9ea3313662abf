# core area = (cell area with scan flops + macro area) / utilisation, at the
# architecture's aspect ratio, wide enough for the state SRAM and a link pin
# group on each side of it
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set state_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set state_width [expr {max($state_width, [$master getWidth] / double($micron))}]
    continue
  }
  # ABC's buffers are removed right after the floorplan is made
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  # each flop is counted as the scan flop that replaces it
  set scan_master [$db findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
  if {$scan_master ne "NULL" && $scan_master ne $master} {
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($micron * $micron)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site_width 0.48
set row_height 3.78
set link_pin_gap 30.0
set core_area [expr {($cell_area + $macro_area) / $::env(SWP_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(SWP_ASPECT_RATIO))}]
set core_width [expr {max($core_width, $state_width + 2 * $link_pin_gap)}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

lassign $::env(SWP_CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "slice cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um (%.1f%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
