source flow/common/query.tcl

# The slice's abstract carries no antenna areas, so the checker passes nets
# across its edge that break the rule in the layout. Each slice input gets a
# diode beside its pin, and each gate that a slice output drives gets one
# beside it.
set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::count 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode slice_diode_$::count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::count
}

foreach slice [instances_of $block swp_slice] {
  set slice_top [[$slice getBBox] yMax]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # link inputs on the south edge meet their port across the core margin
      # alone and have no row beside them
      set box [$iterm getBBox]
      if {[$box yMax] >= $slice_top} {
        add_diode $net [$box xMin] $slice_top
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set location [[$load getInst] getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "antenna diodes at the slices' edges: $::count"

global_connect
detailed_placement
check_placement -verbose
