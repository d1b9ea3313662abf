set views $::env(SWP_HANDOFF_VIEWS)
set design $::env(SWP_HANDOFF_DESIGN)
set mode $::env(SWP_HANDOFF_MODE)
set corner $::env(SWP_HANDOFF_CORNER)

define_corners $corner
foreach library $::env(SWP_HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}
read_verilog $views/$design.v
link_design $design

# The SDC must load by itself, and the SPEF must match the netlist: any
# warning while either is read fails.
foreach {command file} [list read_sdc $views/${design}_$mode.sdc read_spef $views/${design}_$corner.spef] {
  sta::redirect_string_begin
  $command $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    error "handoff: [file tail $file]: $line"
  }
}

source scripts/handoff/slack.tcl
write_slack_summary $::env(SWP_HANDOFF_TIMING) $mode $corner
