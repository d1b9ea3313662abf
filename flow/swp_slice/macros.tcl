source flow/common/query.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

set state [instances_of $block RM_IHPSG13_1P_256x64_*]
set parameters [instances_of $block RM_IHPSG13_1P_256x32_*]
if {[llength $state] != 1 || [llength $parameters] != 1} {
  error "expected one state and one parameter SRAM, found [llength $state] and [llength $parameters]"
}

# state SRAM along the south edge, centred, mirrored so that its pins face north
set state_width [expr {[[$state getMaster] getWidth] / double($micron)}]
place_macro -macro_name [$state getName] -orientation MX \
  -location [list [expr {($core_left + $core_right - $state_width) / 2}] $core_bottom]

# parameter SRAM at the northwest, pins facing south
set parameters_height [expr {[[$parameters getMaster] getHeight] / double($micron)}]
place_macro -macro_name [$parameters getName] -orientation R0 \
  -location [list $core_left [expr {$core_top - $parameters_height}]]

foreach inst [list $state $parameters] {
  $inst setPlacementStatus FIRM
  puts "[$inst getName] [$inst getOrient] at [box_of $inst]"
}
