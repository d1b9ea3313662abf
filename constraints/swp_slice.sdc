if {![info exists ::swp_mode]} {
  error "swp_slice.sdc: set ::swp_mode to func, mbist, shift or flow before sourcing it"
}

# clock
set clk_period [expr {$::swp_mode eq "shift" ? 50.0 : 7.5}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
    # scan shift: chains are enabled and the clock gates are forced open
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    # memory test is off during shift
    set_case_analysis 0 [get_ports mbist_mode]
    # in scan mode the top passes its reset pin straight through, and the tester holds it inactive while it shifts
    set_case_analysis 1 [get_ports rst_n]
  }
  flow {}
  default {
    error "swp_slice.sdc: unknown mode $::swp_mode"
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

# links, at the block's south edge
# The link ports meet the block's ports by wire alone, with no top cell to
# repair hold, and the block times them from its own mean clock arrival, which
# a slice's sinks may trail or lead. The slice keeps the 0.3 ns of skew allowed
# between slice and top sinks as hold margin on them: with 0.0 here, top-14
# missed hold from rx_a_data to u_slice1 by 0.146 ns at the fast corner.
set link_inputs [get_ports {rx_a_* rx_b_*}]
set_input_delay {*}$clk_arrival -max 3.6 $link_inputs
set_input_delay {*}$clk_arrival -min -0.3 $link_inputs
set link_outputs [get_ports {tx_a_* tx_b_*}]
set_output_delay {*}$clk_arrival -max 3.6 $link_outputs
set_output_delay {*}$clk_arrival -min -0.3 $link_outputs

# top interface
# Both sides register these ports. Of the 7.5 ns cycle the slice keeps 3.0 ns for
# its pin buffer, wire and register, and 4.5 ns is left outside: the top's
# clock-to-output or setup (0.5), up to 1.5 mm of repeated wire to its interface
# registers (1.5), the skew allowed between slice and top sinks (0.3) and margin.
# The test ports reach block ports without a top register: 2.5 ns of block budget
# and up to 3 mm of top wire fit the same 4.5 ns.
set top_inputs [get_ports {fbw_a_refused fbw_b_refused deq_ready* deq_len_* fbr_valid fbr_data* fbr_last pcf_corr* cfg_req cfg_write cfg_addr* cfg_wdata* scan_in* mbist_start}]
set top_outputs [get_ports {fbw_a_valid fbw_a_data* fbw_a_first fbw_a_end fbw_a_class* fbw_b_valid fbw_b_data* fbw_b_first fbw_b_end fbw_b_class* dec_* deq_req deq_class* fbr_ready pcf_valid pcf_master* pcf_time* cfg_ack cfg_rdata* scan_out* mbist_done mbist_fail*}]
set_input_delay {*}$clk_arrival -max 4.5 $top_inputs
set_input_delay {*}$clk_arrival -min 0.0 $top_inputs
set_output_delay {*}$clk_arrival -max 4.5 $top_outputs
set_output_delay {*}$clk_arrival -min 0.0 $top_outputs

# reset, from the top's reset pipeline register
# The reset reaches every flop of the slice, so the split is turned round: the
# slice keeps 4.5 ns for its reset tree, the top's register and scan mux get 3.0.
set_input_delay {*}$clk_arrival -max 3.0 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports rst_n]

# static test controls, free in the flow only
# They are held for the whole of each mode, so they are timed as settled at the
# edge, with the cycle left to their buffer trees.
if {$::swp_mode eq "flow"} {
  set_input_delay {*}$clk_arrival -max 0.0 [get_ports {scan_en scan_mode mbist_mode}]
  set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_en scan_mode mbist_mode}]
}
