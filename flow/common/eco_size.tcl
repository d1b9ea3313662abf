# Setup repair by sizing on the extracted parasitics, for an ECO round.
#
# repair_timing estimates every net that it edits again from the global
# route, and on the routed top it read paths met that the extraction after
# the round read 0.13 to 0.27 ns short (eco-27, eco-28). replace_cell keeps
# each net's parasitics from the SPEF: on eco-27's database a sg13g2_buf_4
# made a sg13g2_buf_8 kept its 0.090 pF of extracted wire, and the slack read
# after the change is the extraction's own but for the pins that move.
#
# eco_size: while an endpoint lies below the margin, take the worst such
# endpoint's path and try every gate on it at every larger size of its family
# (sg13g2_<function>_<drive>, don't-use cells left out). Each gate is taken
# at its smallest size that gains the endpoint nine tenths of what its best
# size gains, and the gate that gains the most is kept if it worsens neither the worst setup slack
# nor the total negative slack, takes hold at no corner below the hold floor,
# and adds no slew or capacitance violation. An endpoint that no move improves
# by 1 ps is set aside. Returns the names of the resized instances.

proc eco_size_dont_use {name} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# larger cells of the family of lib cell $name, smallest first
proc eco_size_larger {name} {
  if {[info exists ::eco_size_family($name)]} {
    return $::eco_size_family($name)
  }
  set larger {}
  if {[regexp {^(.*)_([0-9]+)$} $name -> family drive]} {
    set area [get_property [lindex [get_lib_cells */$name] 0] area]
    set found {}
    foreach cell [get_lib_cells */${family}_*] {
      set other [get_name $cell]
      if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $other -> other_drive]
          || $other_drive <= $drive || [eco_size_dont_use $other] || [dict exists $found $other]} {
        continue
      }
      dict set found $other [get_property $cell area]
    }
    set larger [lmap pair [lsort -real -index 1 [lmap {k v} $found {list $k $v}]] {lindex $pair 0}]
  }
  set ::eco_size_family($name) $larger
  return $larger
}

proc eco_size_state {} {
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_size {margin hold_floor max_moves} {
  set margin_s [expr {$margin * 1e-9}]
  set hold_floor_s [expr {$hold_floor * 1e-9}]
  set resized [dict create]
  set aside {}
  set moves 0
  while {$moves < $max_moves} {
    # the gates of the data path, from the endpoint back to the launching
    # register's or macro's clock pin (the clock tree is left alone), read
    # before any query that updates the timing
    set name ""
    set insts {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set end_name [get_full_name [$path_end pin]]
      if {$end_name in $aside} {
        continue
      }
      set name $end_name
      foreach pin [[$path_end path] pins] {
        set pin_name [get_full_name $pin]
        if {[regexp {/([AB]_)?CLK$} $pin_name]} {
          break
        }
        if {[get_property $pin direction] eq "output"} {
          lappend insts [get_cells -of_objects $pin]
        }
      }
      break
    }
    if {$name eq ""} {
      break
    }
    set end_pin [get_pins $name]
    # slack_max in ns, the sta commands' figures in seconds
    set slack [expr {[get_property $end_pin slack_max] * 1e-9}]
    lassign [eco_size_state] wns tns hold slews caps
    # each gate's smallest size that gains at least nine tenths of what its
    # largest useful size gains, then the gate that gains the most
    set best ""
    set best_slack [expr {$slack + 1e-12}]
    foreach inst $insts {
      set current [get_property $inst ref_name]
      set tried {}
      foreach candidate [eco_size_larger $current] {
        replace_cell $inst $candidate
        set new_slack [expr {[get_property $end_pin slack_max] * 1e-9}]
        if {$new_slack > $slack + 1e-12} {
          lassign [eco_size_state] new_wns new_tns new_hold new_slews new_caps
          if {$new_wns >= $wns - 1e-13 && $new_tns >= $tns - 1e-13
              && ($new_hold >= $hold_floor_s || $new_hold >= $hold)
              && $new_slews <= $slews && $new_caps <= $caps} {
            lappend tried [list $candidate $new_slack]
          }
        }
        replace_cell $inst $current
      }
      if {[llength $tried] == 0} {
        continue
      }
      set top [tcl::mathfunc::max {*}[lmap pair $tried {lindex $pair 1}]]
      foreach pair $tried {
        lassign $pair candidate new_slack
        if {$new_slack - $slack >= 0.9 * ($top - $slack)} {
          break
        }
      }
      if {$new_slack > $best_slack} {
        set best [list $inst $candidate $current]
        set best_slack $new_slack
      }
    }
    if {$best eq ""} {
      puts "eco size: $name at [format %.3f [expr {$slack * 1e9}]] ns, no move gains, set aside"
      lappend aside $name
      continue
    }
    lassign $best inst candidate current
    replace_cell $inst $candidate
    set inst_name [get_full_name $inst]
    if {![dict exists $resized $inst_name]} {
      dict set resized $inst_name $current
    }
    incr moves
    lassign [eco_size_state] wns tns hold
    puts "eco size: $inst_name $current -> $candidate, $name [format %.3f [expr {$slack * 1e9}]] ->\
      [format %.3f [expr {$best_slack * 1e9}]] ns, setup [format %.3f [expr {$wns * 1e9}]] ns,\
      tns [format %.3f [expr {$tns * 1e9}]] ns, hold [format %.3f [expr {$hold * 1e9}]] ns"
  }
  puts "eco size: $moves moves, [dict size $resized] instances resized, [llength $aside] endpoints set aside"
  return [dict keys $resized]
}

# eco_stage_buffers: on the worst path of every endpoint still below the
# margin, a gate with no larger size in its family that takes more than
# $stage_delay to switch (its output's latest arrival less its input's on the
# path) gets a $buffer beside its output pin, which takes every load of its
# net. The nets that the buffer makes carry no extracted parasitics until the
# round's route is extracted, so no slack is read after it. Returns the names
# of the buffered pins.
proc eco_stage_buffers {margin stage_delay buffer round} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set later ""
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {[regexp {/([AB]_)?CLK$} $pin_name]} {
        break
      }
      if {[get_property $pin direction] eq "input" && $later ne ""} {
        set inst [get_cells -of_objects $pin]
        set out_arrival [tcl::mathfunc::max [get_property $later arrival_max_rise] [get_property $later arrival_max_fall]]
        set in_arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        set delay [expr {$out_arrival - $in_arrival}]
        set ref [get_property $inst ref_name]
        if {$delay > $stage_delay && [regexp {_[0-9]+$} $ref] && [llength [eco_size_larger $ref]] == 0} {
          dict set drivers [get_full_name $later] [format %.3f $delay]
        }
      }
      set later [expr {[get_property $pin direction] eq "output" ? $pin : ""}]
    }
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {driver delay} $drivers {
    set net [get_nets -of_objects [get_pins $driver]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
    set location [list [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
    set index [incr ::eco_cell_index]
    puts "eco stage: $driver takes $delay ns to drive [get_full_name $net] ([llength $loads] loads), $buffer at $location"
    insert_buffer -buffer_cell $buffer -net $net -load_pins $loads -location $location \
      -buffer_name eco${round}_stage_$index -net_name eco${round}_stage_net_$index
  }
  return [dict keys $drivers]
}
