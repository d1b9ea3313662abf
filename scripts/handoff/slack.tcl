proc worst_path_slack {corner side args} {
  set ends [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

# What the hand-off SDC must reproduce at a corner: worst and total negative
# slack of setup and hold, their failing endpoints and worst endpoint, and the
# worst slack from the inputs and to the outputs, which the port budgets set.
# The checks are sign-off's: on-chip variation, recovery and removal, clock
# gating.
proc write_slack_summary {file mode corner} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "handoff: no parasitic annotation report"
  }

  set row [list $mode $corner $unannotated]
  foreach side {max min} {
    set worst [sta::worst_slack -scene $corner -$side]
    if {abs($worst) > 1e6} {
      error "handoff: no $side path was found at $corner"
    }
    set total [sta::total_negative_slack -scene $corner -$side]
    set failing {}
    foreach end [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 -group_path_count 1000000] {
      if {[$end slack] < 0} {
        lappend failing [get_full_name [$end pin]]
      }
    }
    set failing [llength [lsort -unique $failing]]
    set ends [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1]
    set endpoint [get_full_name [[lindex $ends 0] pin]]
    set inputs [worst_path_slack $corner $side -from [all_inputs -no_clocks]]
    set outputs [worst_path_slack $corner $side -to [all_outputs]]
    lappend row [format %.4f $worst] [format %.4f $total] $failing $endpoint $inputs $outputs
    puts [format "handoff: %s %s %s worst %.4f ns, total %.4f ns, %d below zero, worst at %s" \
      $mode $corner $side $worst $total $failing $endpoint]
    puts "handoff: $mode $corner $side from inputs $inputs ns, to outputs $outputs ns"
  }
  report_checks -scenes $corner -path_delay max -format full_clock_expanded -digits 4
  report_checks -scenes $corner -path_delay min -format full_clock_expanded -digits 4

  set out [open $file w]
  puts $out [join {mode corner unannotated setup_wns_ns setup_tns_ns setup_failing setup_endpoint setup_inputs_ns
    setup_outputs_ns hold_wns_ns hold_tns_ns hold_failing hold_endpoint hold_inputs_ns hold_outputs_ns} \t]
  puts $out [join $row \t]
  close $out
}
