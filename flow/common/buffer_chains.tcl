# Chains of buffers that repair_timing names rebuffer*, each driving one
# input only, as ORFS's setup repair strings them on a side path and then
# fails on it. The first buffer of a run keeps its load off the driver's net;
# the rest only add delay. Returns the names of the buffers after the first in
# runs of $length or more.
proc rebuffer_chains {block length} {
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && [[$inst getMaster] getName] in [rebuffer_masters]} {
      dict set buffers [$inst getName] $inst
    }
  }

  # the one buffer of the set that this buffer drives alone
  proc single_load {inst buffers} {
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
      return ""
    }
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![dict exists $buffers [[lindex $loads 0] getName]]} {
      return ""
    }
    return [lindex $loads 0]
  }

  set follows [dict create]
  dict for {name inst} $buffers {
    set next [single_load $inst $buffers]
    if {$next ne ""} {
      dict set follows [$next getName] $name
    }
  }
  set names {}
  dict for {name inst} $buffers {
    if {[dict exists $follows $name]} {
      continue
    }
    set chain [list $name]
    set current $inst
    while {[set next [single_load $current $buffers]] ne ""} {
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= $length} {
      lappend names {*}[lrange $chain 1 end]
    }
  }
  return $names
}

proc rebuffer_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Takes one buffer out: its input pin and output pin leave their nets, the
# loads of its output net join its input net, and the output net goes; where
# the output net holds a port, the input net's one driver joins the output net
# instead. Each step is a pin connection, which the global router, in its
# incremental mode, takes as an edit of both nets and routes again at its end.
# remove_buffers is not used: it merges the two nets, and the global router's
# merge of their two routes stops it, at the merge (GRT-0703, no segment at a
# pin) or at the end of its incremental mode, on a segment that is neither
# horizontal nor vertical (GRT-0264, GRT-0265).
proc bypass_buffer {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "buffer chains: no cell $name"
  }
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in [$iterm getNet]
      set in_pin $iterm
    } elseif {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
      set out_pin $iterm
    }
  }
  if {$in eq "NULL" || $out eq "NULL"} {
    error "buffer chains: $name has an unconnected pin"
  }
  $in_pin disconnect
  $out_pin disconnect
  odb::dbInst_destroy $inst
  if {[llength [$out getBTerms]] == 0} {
    foreach iterm [$out getITerms] {
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbNet_destroy $out
    return
  }
  set drivers [lmap iterm [$in getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$in getITerms]] != 1 || [llength [$in getBTerms]] != 0} {
    error "buffer chains: $name drives a port and its input net [$in getName] has other pins than its driver"
  }
  set driver [lindex $drivers 0]
  $driver disconnect
  odb::dbNet_destroy $in
  $driver connect $out
}

# removes the runs' buffers after the first and checks that exactly those went
# and that every rebuffer* buffer left still drives a pin
proc remove_rebuffer_chains {block length} {
  set names [rebuffer_chains $block $length]
  if {[llength $names] == 0} {
    puts "buffer chains: none of $length or more"
    return {}
  }
  set before [llength [$block getInsts]]
  foreach name $names {
    bypass_buffer $block $name
  }
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "buffer chains: $removed cells removed for [llength $names] chained buffers"
  }
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL"
          || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2)} {
        error "buffer chains: [$inst getName] drives no pin"
      }
    }
  }
  puts "buffer chains: removed [llength $names] buffers after the first of runs of $length or more"
  return $names
}
