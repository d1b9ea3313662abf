# A link port meets its slice pin across the core margin alone: it gets no port
# buffer, which could only stand in the strip, 800 um away.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set port_box [$bterm getBBox]
  set pin_box [$iterm getBBox]
  set distance [expr {(abs([$port_box xMin] - [$pin_box xMin]) + abs([$port_box yMin] - [$pin_box yMin])) / double($micron)}]
  if {$distance < 50.0} {
    set_dont_touch [get_nets [$net getName]]
    incr direct
  }
}
puts "link ports joined straight to a slice pin: $direct"
