source $::env(SCRIPTS_DIR)/load.tcl

# The views are written from the source stage's SDC without its driving
# cells: write_timing_model counts a port's driving cell into every arc from
# that port (at slow, clk's buf_4 added 0.183 ns to every clock-to-output arc),
# while the top drives the pins with its own cells.
set stem $::env(SWP_VIEWS_SOURCE)
set sdc_in [open $::env(RESULTS_DIR)/$stem.sdc]
set sdc_out [open $::env(RESULTS_DIR)/${stem}_views.sdc w]
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
puts "views: $dropped driving cells left out of $stem.sdc"
if {$dropped == 0} {
  error "views: $stem.sdc sets no driving cell"
}

load_design $stem.odb ${stem}_views.sdc
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} $stem]} {
  set_propagated_clock [all_clocks]
}
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
