source flow/common/query.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc place_at {inst orientation x y} {
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# slices in a row along the south edge
set slices [instances_of $block swp_slice]
set x $core_left
foreach slice $slices {
  place_at $slice R0 $x $core_bottom
  set x [expr {$x + [width_of $slice] + $::env(SWP_SLICE_GAP)}]
}
set strip_bottom [expr {$core_bottom + [height_of [lindex $slices 0]]}]

# Banks 0 to 3 flush with the north edge, pins facing south, banks 4 to 7 mirrored
# below them, pins facing north into the same channel. The five gaps of each row
# are equal.
set banks [instances_of $block RM_IHPSG13_1P_256x64_*]
if {[llength $banks] % 2 != 0} {
  error "expected an even number of banks, found [llength $banks]"
}
set per_row [expr {[llength $banks] / 2}]
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set bank_gap [expr {($core_right - $core_left - $per_row * $bank_width) / ($per_row + 1)}]
set channel $::env(SWP_CHANNEL_DEPTH)
set row_n [expr {$core_top - $bank_height}]
set row_m [expr {$row_n - $channel - $bank_height}]
set index 0
foreach bank $banks {
  set column [expr {$index % $per_row}]
  set x [expr {$core_left + $bank_gap + $column * ($bank_width + $bank_gap)}]
  if {$index < $per_row} {
    place_at $bank R0 $x $row_n
  } else {
    place_at $bank MX $x $row_m
  }
  incr index
}

# descriptor and free-list SRAMs at the top of the queue region, either side of
# the centre gap of row M, pins facing south into the queue logic
set descriptors [lindex [instances_of $block RM_IHPSG13_2P_256x32_*] 0]
set free_list [lindex [instances_of $block RM_IHPSG13_2P_256x16_*] 0]
set centre [expr {($core_left + $core_right) / 2}]
set queue_top [expr {$row_m - 2 * $halo_y - [height_of $descriptors]}]
place_at $descriptors R0 [expr {$centre - $bank_gap / 2 - [width_of $descriptors]}] $queue_top
place_at $free_list R0 [expr {$centre + $bank_gap / 2}] \
  [expr {$row_m - 2 * $halo_y - [height_of $free_list]}]

foreach inst [concat $slices $banks [list $descriptors $free_list]] {
  puts "[$inst getName] [$inst getOrient] at [box_of $inst]"
}
puts [format "queue region %.1f um deep" [expr {$row_m - $strip_bottom}]]
