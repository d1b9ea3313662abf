set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {SWP_CHECK_ODB SWP_CHECK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "check_placed: $name does not name a readable file"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWP_CHECK_ODB)
set block [ord::get_db_block]

# constraints: any warning while they are read is a name that matches nothing or
# a constraint that does not apply
utl::teeStringBegin
read_sdc $::env(SWP_CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
    fail "sdc: $line"
  }
}

# every endpoint constrained, no unclocked register, loop or clock clash
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [utl::teeStringEnd]]
if {$report ne ""} {
  fail "timing setup:\n$report"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, no overlap
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on a net of its kind, and each supply net one grid
# that reaches every macro
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "supply net [$net getName]: $message"
  }
}

if {[llength $failures] > 0} {
  error "check_placed: [llength $failures] failures in $::env(SWP_CHECK_ODB) with $::env(SWP_CHECK_SDC)"
}
puts "check_placed: $::env(SWP_CHECK_ODB) with $::env(SWP_CHECK_SDC) passed"
