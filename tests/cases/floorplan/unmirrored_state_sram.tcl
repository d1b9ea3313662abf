# A slice floorplan that breaks the plan twice: the state SRAM is left unmirrored,
# so its pins face the south edge, and an A-plane link pin is moved to the middle
# of the north edge. check_floorplan must fail on both.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm rx_a_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
