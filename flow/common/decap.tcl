# Decap in SWP_DECAP_SHARE of the free row area, before detailed routing so that
# the router sees its rails (placed later, the kit's decap breaks Metal1
# spacing). insert_decap left most of its cells on top of others here, so the
# gaps are filled with decap and every few are taken out again, which spreads
# the decap evenly and leaves room for later changes.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc area_of {master} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $micron / $micron}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
  }
}
set free_area [expr {$row_area - $cell_area}]
set target [expr {$::env(SWP_DECAP_SHARE) * $free_area}]

# the filler cells close gaps that no decap fits exactly, and go again at once
filler_placement -prefix DECAP_ [concat $::env(SWP_DECAP_CELLS) $::env(SWP_DECAP_GAP_CELLS)]

set decaps {}
set placed 0.0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ni $::env(SWP_DECAP_CELLS)} {
    odb::dbInst_destroy $inst
  } else {
    lappend decaps [list [$inst getName] $inst]
    set placed [expr {$placed + [area_of [$inst getMaster]]}]
  }
}
if {$placed < $target} {
  error [format "decap: only %.0f um2 fits, below %.0f um2" $placed $target]
}

# keep a decap whenever the kept area falls behind the share of the area seen
set kept 0.0
set seen 0.0
foreach entry [lsort -dictionary -index 0 $decaps] {
  set inst [lindex $entry 1]
  set area [area_of [$inst getMaster]]
  set seen [expr {$seen + $area}]
  if {$kept < $seen * $target / $placed} {
    set kept [expr {$kept + $area}]
  } else {
    odb::dbInst_destroy $inst
  }
}
global_connect
puts [format "decap: %.0f um2 in %.0f um2 of free row area (%.1f%%)" $kept $free_area \
  [expr {100 * $kept / $free_area}]]
