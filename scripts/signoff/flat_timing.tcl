proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

set mode [setting SWP_MODE]
set corner [setting SWP_CORNER]
set result_file [setting SWP_RESULT]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# corner names as the kit's Liberty files and the sign-off parasitics have them
switch $corner {
  slow { lassign {slow_1p08V_125C slow_1p08V_125C} cell_corner macro_corner }
  typ { lassign {typ_1p20V_25C typ_1p20V_25C} cell_corner macro_corner }
  fast { lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_corner macro_corner }
  default { error "flat_timing: SWP_CORNER is $corner, not slow, typ or fast" }
}
set sdc [readable constraints/swp_group_$mode.sdc]
set top_netlist [readable [setting SWP_TOP_NETLIST]]
set slice_netlist [readable [setting SWP_SLICE_NETLIST]]
set top_spef [readable [setting SWP_TOP_PARASITICS]/$cell_corner.spef]
set slice_spef [readable [setting SWP_SLICE_PARASITICS]/$cell_corner.spef]
set cell_lib [readable [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
set macro_libs {}
foreach macro $macros {
  lappend macro_libs [readable [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib]
}

# both levels linked flat, the slice from its netlist and never from its Liberty view
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $slice_netlist
link_design swp_group
foreach slice $slices {
  set inst [get_cells -quiet $slice]
  if {$inst eq "" || [get_property $inst is_hierarchical] != 1} {
    error "flat_timing: $slice is not linked to the slice's netlist"
  }
}

# each level's parasitics, the slice's once for every copy
proc read_parasitics {} {
  foreach {path file} [list {} $::top_spef {*}[concat {*}[lmap slice $::slices {list $slice $::slice_spef}]]] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider eq ""} {
      error "flat_timing: $file has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}
read_parasitics

# a driver whose net has loads and no parasitics means the files do not match
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat_timing: no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
puts "parasitics: $listed drivers without parasitics, [llength $unannotated] of them with loads"
if {[llength $unannotated] > 0} {
  error "flat_timing: nets without parasitics, first [lrange $unannotated 0 4]"
}

# constraints as in sign-off: built tree, propagated clocks, on-chip variation
set ::clock_tree_built 1
source $sdc
if {[info exists ::env(SWP_CASE)] && $::env(SWP_CASE) ne ""} {
  puts "flat_timing: case [readable $::env(SWP_CASE)]"
  source $::env(SWP_CASE)
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An arrival asked for by the SDC keeps each net's reduced model, so the
# parasitics are read again once the loads are set.
read_parasitics

# slack
set figures {}
foreach {side check} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set count [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "flat_timing: no $check slack was found"
  }
  dict set figures $check [list [format %.3f $worst] [format %.3f $total] $count]
  puts [format "%s %s %s: worst %.3f ns, total %.3f ns, %d endpoints below zero" $mode $corner $check $worst $total $count]
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

set out [open $result_file w]
puts $out [join [list $mode $corner {*}[dict get $figures setup] {*}[dict get $figures hold]] \t]
close $out

# Clock arrivals at every flop and SRAM clock pin on clk, and at each slice's
# clock pin. A hierarchical pin has no arrival of its own, so a slice pin takes
# the earliest arrival at the loads of the slice's clock net.
proc latency {pin clock} {
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest ne ""} {
      break
    }
  }
  return $latest
}

if {[info exists ::env(SWP_CLOCK_SINKS)] && $::env(SWP_CLOCK_SINKS) ne ""} {
  set out [open $::env(SWP_CLOCK_SINKS) w]
  puts $out "part\tkind\tpin\tlatency_ns"
  foreach slice $slices {
    set first {}
    foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set time [latency $pin clk]
      if {$time ne "" && ($first eq "" || $time < $first)} {
        set first $time
      }
    }
    if {$first eq ""} {
      error "flat_timing: clk reaches no load inside $slice"
    }
    puts $out [format "%s\tpin\t%s/clk\t%.4f" $slice $slice $first]
  }
  set sinks 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [latency $pin clk]
    if {$time eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set part top
    regexp {^(u_slice\d)/} $name -> part
    puts $out [format "%s\tsink\t%s\t%.4f" $part $name $time]
    incr sinks
  }
  close $out
  puts "clock: $sinks sinks of clk written to $::env(SWP_CLOCK_SINKS)"
}

foreach check {setup hold} {
  if {[lindex [dict get $figures $check] 0] < 0} {
    puts "FAIL $mode $corner $check slack is below zero"
    exit 1
  }
}
puts "flat_timing: $mode $corner meets setup and hold"
