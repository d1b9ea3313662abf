# A flop whose output feeds only the data input of the next flop (a synchroniser's
# first stage, a pipeline) is followed by that flop in its chain, so that no chain
# ends on a synchroniser's first stage.
#
# Set by the level's hook before this is sourced:
#   scan_chains  {clock {chain ...} ...}, the chains of each clock by scan port index
#   scan_edge    north or west, the edge that holds the scan ports

source flow/common/query.tcl
set block [ord::get_db_block]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock
array unset ::scan_clock_of_net
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_port [$inst findITerm CLK]] clock inverted
  if {$inverted} {
    error "scan: [$inst getName] is clocked on the falling edge of $clock, which needs a lockup"
  }
  dict lappend flops_of_clock $clock $inst
}

# segments: a flop followed by the one flop of its clock that its output alone feeds
proc only_data_load {inst clock_dict} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $clock_dict [$next getName]]} {
    return NULL
  }
  return $next
}

proc segments_of {flops} {
  set in_clock [dict create]
  foreach inst $flops {
    dict set in_clock [$inst getName] 1
  }
  set next [dict create]
  set has_previous [dict create]
  foreach inst $flops {
    set following [only_data_load $inst $in_clock]
    if {$following ne "NULL"} {
      dict set next [$inst getName] $following
      dict set has_previous [$following getName] 1
    }
  }
  set segments {}
  set placed [dict create]
  # heads first, then whatever is left in rings
  foreach pass {heads rings} {
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $placed $name]} {
        continue
      }
      if {$pass eq "heads" && [dict exists $has_previous $name]} {
        continue
      }
      set segment {}
      while {$inst ne "NULL" && ![dict exists $placed [$inst getName]]} {
        dict set placed [$inst getName] 1
        lappend segment $inst
        set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : "NULL"}]
      }
      lappend segments $segment
    }
  }
  return $segments
}

# Segments in loops from the ports' edge: bands across the edge, one per chain,
# each walked out along its first half and back along its second.
proc chain_order {segments chain_count edge die} {
  set keyed {}
  foreach segment $segments {
    lassign [[lindex $segment 0] getLocation] x y
    if {$edge eq "north"} {
      lappend keyed [list $x [expr {[$die yMax] - $y}] $segment]
    } else {
      lappend keyed [list [expr {[$die yMax] - $y}] $x $segment]
    }
  }
  set keyed [lsort -real -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $keyed [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set band_segments {}
    foreach entry [concat $out $back] {
      lappend band_segments [lindex $entry 2]
    }
    set flops {}
    foreach segment [end_on_reset $band_segments] {
      lappend flops {*}$segment
    }
    lappend chains $flops
  }
  return $chains
}

# A flop without reset has its RESET_B tied high.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [net_driver [$pin getNet]]
  if {$driver eq "NULL"} {
    return 1
  }
  return [expr {![string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
}

# The chain's last flop drives scan_out in every mode, so it must have a reset:
# the nearest segment that ends on one moves to the end.
proc end_on_reset {segments} {
  for {set index [expr {[llength $segments] - 1}]} {$index >= 0} {incr index -1} {
    set segment [lindex $segments $index]
    if {[has_reset [lindex $segment end]]} {
      return [concat [lreplace $segments $index $index] [list $segment]]
    }
  }
  puts "scan: no segment of this chain ends on a flop with reset"
  return $segments
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return
    }
    set upstream NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $upstream
  }
}

proc connect_scan_out {block name source_iterm} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL" && $old eq [$source_iterm getNet]} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  set net [$source_iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $source_iterm connect $net
  }
  $bterm connect $net
}

set scan_enable [scan_port_net $block scan_en]
set die [$block getDieArea]

# chains of this level's own flops
dict for {clock chain_ports} $scan_chains {
  if {![dict exists $flops_of_clock $clock]} {
    error "scan: no scan flops on $clock"
  }
  set flops [dict get $flops_of_clock $clock]
  set chains [chain_order [segments_of $flops] [llength $chain_ports] $scan_edge $die]
  foreach port $chain_ports flops $chains {
    set previous [scan_port_net $block "scan_in\[$port\]"]
    foreach inst $flops {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $q connect $net
      }
      set previous [$q getNet]
    }
    connect_scan_out $block "scan_out\[$port\]" [[lindex $flops end] findITerm Q]
    puts [format "scan chain %d on %s: %d flops, %s to %s" $port $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  dict unset flops_of_clock $clock
}
if {[dict size $flops_of_clock] > 0} {
  error "scan: no chain for the flops of [dict keys $flops_of_clock]"
}

# hardened blocks' chains pass straight through, in instance name order
set block_ports 0
set hardened {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    lappend hardened [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $hardened] {
  set inst [lindex $entry 1]
  [$inst findITerm scan_en] connect $scan_enable
  set chains 0
  while {[$inst findITerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$block_ports + $chain}]
    set in_pin [$inst findITerm "scan_in\[$chain\]"]
    set in_net [scan_port_net $block "scan_in\[$port\]"]
    if {[$in_pin getNet] ne $in_net} {
      if {[$in_pin getNet] ne "NULL"} {
        $in_pin disconnect
      }
      $in_pin connect $in_net
    }
    connect_scan_out $block "scan_out\[$port\]" [$inst findITerm "scan_out\[$chain\]"]
    puts "scan chain $port through [$inst getName] chain $chain"
  }
  incr block_ports $chains
}
