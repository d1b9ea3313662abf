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

# removes the runs' buffers after the first and checks that exactly those went
proc remove_rebuffer_chains {block length} {
  set names [rebuffer_chains $block $length]
  if {[llength $names] == 0} {
    puts "buffer chains: none of $length or more"
    return {}
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "buffer chains: $removed cells removed for [llength $names] chained buffers"
  }
  puts "buffer chains: removed [llength $names] buffers after the first of runs of $length or more"
  return $names
}
