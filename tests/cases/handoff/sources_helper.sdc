create_clock -name clk -period 7.5000 [get_ports {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 3.6000 {*}[at_mean_arrival clk] -max [get_ports {rx_a_valid}]
