# names of the block's ports that match any of the patterns
proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# instances of masters that match the pattern, in natural name order
proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# an instance's box in microns: left bottom right top
proc box_of {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port that reaches a clock pin, through buffers and clock gates, and
# whether it arrives inverted
proc clock_port {iterm} {
  set net [$iterm getNet]
  set start $net
  set inverted 0
  while {![info exists ::scan_clock_of_net($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set ::scan_clock_of_net($net) [list [[lindex $bterms 0] getName] 0]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock trace: net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match *gcp* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      if {[string match *inv* [$master getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock trace: clock of [[$iterm getInst] getName] passes through [$master getName]"
    }
  }
  lassign $::scan_clock_of_net($net) port upstream_inverted
  set ::scan_clock_of_net($start) [list $port [expr {$inverted ^ $upstream_inverted}]]
  return $::scan_clock_of_net($start)
}

