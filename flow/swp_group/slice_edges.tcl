source flow/common/query.tcl

# The slice's abstract obstructs only the box that its wires and pins span,
# 4.8 um short of its west edge and 0.04 um short of its east edge, while its
# fill, added to the GDS alone, covers the whole outline. A top wire in the
# west strip broke M2Fil.c and M3Fil.c. Each strip that the abstract leaves
# open on a layer it obstructs is obstructed on every slice, pins excepted.

proc placed_box {inst x_low y_low x_high y_high} {
  set outline [$inst getBBox]
  set left [$outline xMin]
  set bottom [$outline yMin]
  set right [$outline xMax]
  set top [$outline yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$left + $x_low}] [expr {$bottom + $y_low}] [expr {$left + $x_high}] [expr {$bottom + $y_high}]] }
    MX { return [list [expr {$left + $x_low}] [expr {$top - $y_high}] [expr {$left + $x_high}] [expr {$top - $y_low}]] }
    MY { return [list [expr {$right - $x_high}] [expr {$bottom + $y_low}] [expr {$right - $x_low}] [expr {$bottom + $y_high}]] }
    R180 { return [list [expr {$right - $x_high}] [expr {$top - $y_high}] [expr {$right - $x_low}] [expr {$top - $y_low}]] }
  }
  error "slice edges: [$inst getName] is placed [$inst getOrient], and only R0, MX, MY and R180 are handled"
}

set block [ord::get_db_block]
set slices [instances_of $block swp_slice]
foreach obstruction [$block getObstructions] {
  if {[lsearch -exact $slices [$obstruction getInstance]] >= 0} {
    puts "slice edges: the slices' strips are obstructed already"
    return
  }
}

set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster swp_slice]
set width [$master getWidth]
set height [$master getHeight]

# open strips of each obstructed layer, in the slice's own coordinates
set layers {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![info exists covered($name)]} {
    lappend layers $layer
    set covered($name) [odb::newSetFromRect 0 0 0 0]
  }
  set covered($name) [odb::orSet $covered($name) [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [info exists covered([$layer getName])]} {
        set name [$layer getName]
        set covered($name) [odb::orSet $covered($name) [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

set added 0
foreach layer $layers {
  set name [$layer getName]
  set open [odb::subtractSet [odb::newSetFromRect 0 0 $width $height] $covered($name)]
  foreach strip [odb::getRectangles $open] {
    puts [format "slice edges: %s open at %.3f %.3f %.3f %.3f um" $name \
      [expr {double([$strip xMin]) / $micron}] [expr {double([$strip yMin]) / $micron}] \
      [expr {double([$strip xMax]) / $micron}] [expr {double([$strip yMax]) / $micron}]]
    foreach slice $slices {
      set box [placed_box $slice [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]
      odb::dbObstruction_create $block $layer {*}$box $slice
      incr added
    }
  }
}
puts "slice edges: $added obstructions on [llength $slices] slices"
