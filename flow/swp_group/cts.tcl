set ::clock_tree_built 1
source $::env(SWP_SDC)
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
set slice_mean [mean $slice_arrivals]
set target [expr {$slice_mean + [slice_tree_delay]}]

# Macros are clocked early within the skew budget: their input hold at the slow
# corner is about 1 ns, and their read paths gain the same time.
set macro_target [expr {$target - $::env(SWP_MACRO_ADVANCE)}]
puts [format "slice pins %s, target %.3f ns for flops, %.3f ns for macros" \
  [join [lmap value $slice_arrivals {format %.3f $value}] " "] $target $macro_target]

# the clock gate or column tap above a pin, through the tree's buffers
proc clock_source {pin} {
  set net [get_nets -of_objects $pin]
  if {[info exists ::source_of($net)]} {
    return $::source_of($net)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set ::source_of($net) [list port {}]
    return $::source_of($net)
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[string match *gcp* $master]} {
    set found [list gate $cell]
  } elseif {[string match clk_top_* [get_full_name $cell]]} {
    set found [list column $cell]
  } else {
    set found [clock_source [get_pins -of_objects $cell -filter "direction == input"]]
  }
  set ::source_of($net) $found
  return $found
}

# Balancing units: each clock gate with every sink behind it, and each sink fed
# straight from a column tree. reg_clk's sinks are left as built.
proc balance_units {target macro_target} {
  array unset ::source_of
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "swp_slice"} {
      lappend sinks [list $pin $target]
    }
  }
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sinks [list $pin $macro_target]
      }
    }
  }
  set units {}
  array set gated {}
  foreach entry [lsort -unique -index 0 $sinks] {
    lassign $entry pin goal
    lassign [clock_source $pin] kind cell
    if {$kind eq "gate"} {
      lappend gated($cell) [arrival $pin]
    } elseif {$kind eq "column"} {
      lappend units [list $pin [expr {$goal - [arrival $pin]}]]
    }
  }
  foreach cell [array names gated] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[lindex [clock_source $pin] 0] eq "column"} {
      lappend units [list $pin [expr {$target - [mean $gated($cell)]}]]
    }
  }
  return $units
}

# A chain of delay cells ending in a buffer that drives the loads, so the clock
# pins see a buffer's slew. Delays are at the slow corner with a light load.
set ::delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.14}
set ::delay_count 0

# insert_buffer appends a number to the names it is given, so a new cell is
# found as the driver of its loads
proc driver_of {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc insert_delay {net pins delay} {
  incr ::delay_count
  set name clk_delay_$::delay_count
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pins -buffer_name ${name}_0 -net_name ${name}_net
  set driver [driver_of [lindex $pins 0]]
  set remaining [expr {$delay - 0.2}]
  set index 1
  while {$remaining > 0.1} {
    foreach {master cell_delay} $::delay_cells {
      if {$cell_delay <= $remaining + 0.05} {
        break
      }
    }
    set input [get_pins -of_objects $driver -filter "direction == input"]
    insert_buffer -buffer_cell $master -net $net -load_pins $input -buffer_name ${name}_$index -net_name ${name}_net
    set driver [driver_of $input]
    set remaining [expr {$remaining - $cell_delay}]
    incr index
  }
}

# Pass 1 delays each column tap by its least need, pass 2 the leaf groups.
# Needs are grouped in steps of 0.1 ns and the smallest step is left.
set units [balance_units $target $macro_target]
set by_column {}
foreach unit $units {
  lassign $unit pin need
  dict lappend by_column [lindex [clock_source $pin] 1] $need
}
dict for {tap needs} $by_column {
  set need [tcl::mathfunc::min {*}$needs]
  puts [format "column tap %s: %d units, need %.3f to %.3f ns" [get_full_name $tap] [llength $needs] $need \
    [tcl::mathfunc::max {*}$needs]]
  if {$need > 0.25} {
    set net [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
    insert_delay $net [get_pins -of_objects $net -filter "direction == input"] [expr {$need - 0.05}]
  }
}
estimate_parasitics -placement

set units [balance_units $target $macro_target]
set groups {}
foreach unit $units {
  lassign $unit pin need
  set step [expr {int(floor($need / 0.1))}]
  if {$step >= 2} {
    dict lappend groups [list [get_nets -of_objects $pin] $step] $pin
  }
}
dict for {key pins} $groups {
  lassign $key net step
  insert_delay $net $pins [expr {$step * 0.1}]
}
puts "leaf groups delayed: [dict size $groups], delay chains: $::delay_count"
estimate_parasitics -placement

set needs [lmap unit [balance_units $target $macro_target] {lindex $unit 1}]
puts [format "after balancing: need %.3f to %.3f ns, mean %.3f ns over %d units" \
  [tcl::mathfunc::min {*}$needs] [tcl::mathfunc::max {*}$needs] [mean $needs] [llength $needs]]
detailed_placement

source flow/common/post_cts.tcl
