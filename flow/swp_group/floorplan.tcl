# The slices stand in a row along the south edge, 29.76 um apart, under the strip
# that holds the banks, the crossbar channel and the queue region. The core is
# sized from the slice's abstract, not from utilisation.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set slices {}
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master getName] eq "swp_slice"} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    # counted as the scan flop that replaces it; ABC's buffers are removed next
    set scan_master [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {$scan_master ne "NULL"} {
      set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($micron * $micron)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($micron)}]
set slice_height [expr {[$slice_master getHeight] / double($micron)}]
set row_height 3.78
set core_width [expr {4 * $slice_width + 3 * $::env(SWP_SLICE_GAP)}]
set core_height [expr {ceil(($slice_height + $::env(SWP_STRIP_DEPTH)) / $row_height) * $row_height}]

lassign $::env(SWP_CORE_MARGIN) margin_x margin_y
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set strip_area [expr {$core_width * ($core_height - $slice_height)}]
puts [format "top cells %.0f um2 with scan flops, memories %.0f um2, core %.2f x %.2f um, strip %.1f%% used" \
  $cell_area $memory_area $core_width $core_height [expr {100.0 * ($cell_area + $memory_area) / $strip_area}]]
