if {![info exists ::swp_mode]} {
  error "swp_group.sdc: set ::swp_mode to func, mbist, shift or flow before sourcing it"
}

# clocks
set clk_period [expr {$::swp_mode eq "shift" ? 50.0 : 7.5}]
set reg_clk_period [expr {$::swp_mode eq "shift" ? 50.0 : 40.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# modes
switch $::swp_mode {
  func {
    # functional mode: memory test and scan are off
    set_case_analysis 0 [get_ports {mbist_mode scan_mode scan_en}]
  }
  mbist {
    # memory test mode: the engines drive the macros' test ports, scan is off
    set_case_analysis 1 [get_ports mbist_mode]
    # scan is off while the memories are tested
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  }
  shift {
    # scan shift: chains are enabled, clock gates are forced open and the reset synchronisers are bypassed
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    # memory test is off during shift
    set_case_analysis 0 [get_ports mbist_mode]
    # scan mode bypasses the reset synchronisers, so the tester holds both resets inactive while it shifts
    set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
  }
  flow {}
  default {
    error "swp_group.sdc: unknown mode $::swp_mode"
  }
}

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

# links, at each slice on the south edge
set link_inputs [get_ports {rx_a_* rx_b_*}]
set_input_delay {*}$clk_arrival -max 3.6 $link_inputs
set_input_delay {*}$clk_arrival -min 0.0 $link_inputs
set link_outputs [get_ports {tx_a_* tx_b_*}]
set_output_delay {*}$clk_arrival -max 3.6 $link_outputs
set_output_delay {*}$clk_arrival -min 0.0 $link_outputs

# time output
set time_outputs [get_ports {time_corr* time_corr_valid}]
set_output_delay {*}$clk_arrival -max 2.8 $time_outputs
set_output_delay {*}$clk_arrival -min 0.0 $time_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clk_arrival -max 18.0 $register_inputs
set_input_delay {*}$reg_clk_arrival -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clk_arrival -max 18.0 $register_outputs
set_output_delay {*}$reg_clk_arrival -min 0.0 $register_outputs

# test ports
# The tester is given a third of the core cycle, 2.5 ns, each way. Chains 0 to 19
# and the memory test ports are on clk, chain 20 is on reg_clk.
set test_inputs [get_ports mbist_start]
set test_outputs [get_ports {mbist_done mbist_fail}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend test_inputs [get_ports scan_in\[$chain\]]
  lappend test_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$clk_arrival -max 2.5 $test_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_inputs
set_output_delay {*}$clk_arrival -max 2.5 $test_outputs
set_output_delay {*}$clk_arrival -min 0.0 $test_outputs
set_input_delay {*}$reg_clk_arrival -max 2.5 [get_ports {scan_in[20]}]
set_input_delay {*}$reg_clk_arrival -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg_clk_arrival -max 2.5 [get_ports {scan_out[20]}]
set_output_delay {*}$reg_clk_arrival -min 0.0 [get_ports {scan_out[20]}]

# static test controls, free in the flow only
# They are held for the whole of each mode, so they are timed as settled at the
# edge, with the cycle left to their buffer trees.
if {$::swp_mode eq "flow"} {
  set_input_delay {*}$clk_arrival -max 0.0 [get_ports {scan_en scan_mode mbist_mode}]
  set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_en scan_mode mbist_mode}]
}

# resets
# rst_n and reg_rst_n are asynchronous to both clocks: they assert at any time and
# are released through two-flop synchronisers (in scan_mode the tester holds them),
# so each is bounded to one core cycle from the pin instead of timed against an edge.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold requirement on an asynchronous assertion; the synchroniser covers release
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings
# reg_clk and clk are asynchronous. The register bridge passes its request and
# acknowledge levels through two-flop synchronisers and holds address and data
# stable while the level crosses, so each crossing path is bounded to one core
# cycle instead of timed against an unrelated edge.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the synchronisers' first stages take any arrival, so crossings have no hold requirement
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
