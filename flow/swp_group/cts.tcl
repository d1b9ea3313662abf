set ::clock_tree_built 1
source $::env(SWP_SDC)
estimate_parasitics -placement

# The tree builder can copy a clock gate whose registers are far apart, and it
# leaves the copy's clock pin unconnected. Such a copy takes the clock net of
# the gate it was made from.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original]} {
      error "clock gate [$inst getName] has no clock"
    }
    set net [[[$block findInst $original] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    puts "clock gate [$inst getName] connected to [$net getName]"
  }
}

# The tree builder moves each tap to the middle of its sinks, which puts a
# long wire on the net that also feeds the slice pin. The tap goes back where
# the trunk placed it, and the wire moves to the tap's own net.
dict for {name location} $::tap_places {
  [$block findInst $name] setLocation {*}$location
}

# The tree builder's root on reg_clk drove 16 loads against the kit's fanout
# limit of 8 (top-10). Such a net gets one buffer for each group of at most
# eight loads, grouped from west to east, so that every load gains the same
# stage.
set split_count 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "CLOCK" || [llength [$db_net getITerms]] <= 9} {
    continue
  }
  set net [sta::find_net [$db_net getName]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list $pin [lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0]]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  if {$groups > 8} {
    error "clock net [$db_net getName] has [llength $loads] loads"
  }
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  $db_net setDoNotTouch 0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 0}]
    incr split_count
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins \
      -buffer_name clk_split_$split_count -net_name clk_split_net_$split_count
  }
  puts "clock net [$db_net getName]: [llength $loads] loads split into $groups groups"
}
estimate_parasitics -placement

# The top's sinks are balanced to the slices' flops: the mean arrival at the
# slice pins plus the slice's own tree, from its Liberty view at the slow corner.
proc slice_tree_delay {} {
  set file [open [lindex $::env(BLOCK_SLOW_LIBS) 0]]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == swp_slice"] -filter "lib_pin_name == clk"]
set slice_arrivals [lmap pin $slice_pins {arrival $pin}]
set ::target [expr {[mean $slice_arrivals] + [slice_tree_delay]}]

# Macros are clocked early within the skew budget: their input hold at the slow
# corner is about 1 ns, and their read paths gain the same time.
set ::macro_target [expr {$::target - $::env(SWP_MACRO_ADVANCE)}]
puts [format "slice pins %s, target %.3f ns for flops, %.3f ns for macros" \
  [join [lmap value $slice_arrivals {format %.3f $value}] " "] $::target $::macro_target]

# loads of a clock net: buffers and delay cells carry the tree on, any other
# pin ends it. The tree builder's dummy loads are buffers with no output net.
proc tree_loads {net} {
  set buffers {}
  set ends {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$output ne "" && $output ne "NULL"} {
        lappend buffers $output
      }
    } else {
      lappend ends $pin
    }
  }
  return [list $buffers $ends]
}

# clock pins of the registers and macros below a net, through buffers only
proc tree_sinks {net} {
  lassign [tree_loads $net] buffers ends
  set sinks $ends
  foreach child $buffers {
    lappend sinks {*}[tree_sinks $child]
  }
  return $sinks
}

# A pin's need is the delay that would bring it to its target: a register's
# or macro's clock pin by its own arrival, a clock gate's by the mean arrival
# of the registers behind it. Other pins set none.
proc pin_need {pin} {
  set name [get_full_name $pin]
  if {[info exists ::need_of($name)]} {
    return $::need_of($name)
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match *gcp* $master]} {
    set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set arrivals [lmap sink [tree_sinks $gated] {arrival $sink}]
    set need [expr {[llength $arrivals] ? $::target - [mean $arrivals] : ""}]
  } elseif {[string match RM_IHPSG13_* $master]} {
    set need [expr {$::macro_target - [arrival $pin]}]
  } elseif {[get_property $pin is_register_clock]} {
    set need [expr {$::target - [arrival $pin]}]
  } else {
    set need ""
  }
  set ::need_of($name) $need
  return $need
}

proc net_need {net} {
  set name [get_full_name $net]
  if {[info exists ::need_of_net($name)]} {
    return $::need_of_net($name)
  }
  lassign [tree_loads $net] buffers ends
  set needs {}
  foreach child $buffers {
    lappend needs [net_need $child]
  }
  foreach pin $ends {
    lappend needs [pin_need $pin]
  }
  set needs [lsearch -all -inline -not -exact $needs ""]
  set need [expr {[llength $needs] ? [tcl::mathfunc::min {*}$needs] : ""}]
  set ::need_of_net($name) $need
  return $need
}

# A chain of delay cells ending in a buffer that drives the loads, so the clock
# pins see a strong buffer's slew. Delays are at the slow corner with a light
# load.
set ::delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.14}
set ::delay_count 0
set ::least_delay 0.1

# insert_buffer appends a number to the names it is given, so a new cell is
# found as the driver of its loads
proc driver_of {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc insert_delay {net pins delay} {
  incr ::delay_count
  set name clk_delay_$::delay_count
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins -buffer_name ${name}_0 -net_name ${name}_net
  set driver [driver_of [lindex $pins 0]]
  set remaining [expr {$delay - 0.12}]
  set index 1
  while {$remaining > 0.1} {
    foreach {master cell_delay} $::delay_cells {
      if {$cell_delay <= $remaining + 0.05} {
        break
      }
    }
    set input [get_pins -of_objects $driver -filter "direction == input"]
    insert_buffer -buffer_cell $master -load_pins $input -buffer_name ${name}_$index -net_name ${name}_net
    set driver [driver_of $input]
    set remaining [expr {$remaining - $cell_delay}]
    incr index
  }
}

# Each branch is delayed as near its tap as it can be: a net whose whole
# subtree is early gets one chain ahead of all its loads, otherwise its early
# ends get chains in groups of 0.05 ns and its buffers are visited in turn. A
# need of half the least delay or more gets a chain, so that what is left over
# lies on both sides of the target.
proc balance_net {net} {
  set need [net_need $net]
  if {$need eq ""} {
    return
  }
  lassign [tree_loads $net] buffers ends
  if {$need >= $::least_delay / 2} {
    insert_delay $net [get_pins -of_objects $net -filter "direction == input"] [expr {max($need, $::least_delay)}]
    return
  }
  set groups {}
  foreach pin $ends {
    set need [pin_need $pin]
    if {$need ne "" && $need >= $::least_delay / 2} {
      dict lappend groups [expr {int(floor($need / 0.05))}] $pin
    }
  }
  dict for {step pins} $groups {
    insert_delay $net $pins [expr {max($step * 0.05, $::least_delay)}]
  }
  foreach child $buffers {
    balance_net $child
  }
}

proc column_nets {} {
  return [get_nets -of_objects [get_pins -of_objects [get_cells clk_top_*] -filter "direction == output"]]
}

proc report_needs {label} {
  array unset ::need_of
  array unset ::need_of_net
  set needs {}
  foreach net [column_nets] {
    foreach pin [tree_sinks $net] {
      set need [pin_need $pin]
      if {$need ne ""} {
        lappend needs $need
      }
    }
  }
  puts [format "%s: need %.3f to %.3f ns, mean %.3f ns over %d clock pins" $label \
    [tcl::mathfunc::min {*}$needs] [tcl::mathfunc::max {*}$needs] [mean $needs] [llength $needs]]
}

# The top's trees can be deeper than the slice's own. Where the top's latest
# registers would arrive more than 0.15 ns after the target, the four slice
# pins are delayed alike, and the target with them. A chain's delay on the
# slice pin differs from the light-load figures, hence up to three rounds.
set latest 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {$clocks ne "" && [get_name [lindex $clocks 0]] eq "clk" && [get_property [get_cells -of_objects $pin] ref_name] ne "swp_slice"} {
    set latest [expr {max($latest, [arrival $pin])}]
  }
}
foreach round {1 2 3} {
  set slice_delay [expr {$latest - $::target - 0.15}]
  if {$slice_delay < $::least_delay} {
    break
  }
  foreach pin $slice_pins {
    set net [get_nets -of_objects $pin]
    [$block findNet [get_full_name $net]] setDoNotTouch 0
    insert_delay $net $pin $slice_delay
  }
  estimate_parasitics -placement
  set slice_arrivals [lmap pin $slice_pins {arrival $pin}]
  set ::target [expr {[mean $slice_arrivals] + [slice_tree_delay]}]
  set ::macro_target [expr {$::target - $::env(SWP_MACRO_ADVANCE)}]
  puts [format "slice pins delayed by %.3f ns: %s, target %.3f ns for flops, %.3f ns for macros" $slice_delay \
    [join [lmap value $slice_arrivals {format %.3f $value}] " "] $::target $::macro_target]
}

# Four rounds, since each chain's delay depends on its load and place.
report_needs "before balancing"
foreach round {1 2 3 4} {
  array unset ::need_of
  array unset ::need_of_net
  set before $::delay_count
  foreach net [column_nets] {
    balance_net $net
  }
  estimate_parasitics -placement
  puts "balancing round $round: [expr {$::delay_count - $before}] delay chains"
}
report_needs "after balancing"

# The enable and test-enable nets now reach every copy of their gate. The
# first repair splits them by fanout and leaves the new nets long, the second
# buffers those.
repair_design_helper
repair_design_helper
detailed_placement

source flow/common/post_cts.tcl
