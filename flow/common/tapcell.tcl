# The kit has no tap or end cells: rows are only cut. Rows shorter than 50 um,
# such as the link pin gaps beside the state SRAM, are dropped: their rails would
# cross no supply strap.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 50

# cut_rows rounds the halo to whole rows, so each macro's keep-out is also a
# placement blockage, within the core
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / $micron - $halo_x, [$core xMin] / $micron)}] \
    [expr {max([$box yMin] / $micron - $halo_y, [$core yMin] / $micron)}] \
    [expr {min([$box xMax] / $micron + $halo_x, [$core xMax] / $micron)}] \
    [expr {min([$box yMax] / $micron + $halo_y, [$core yMax] / $micron)}]]
}
