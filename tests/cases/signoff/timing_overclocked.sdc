# a 2 ns core clock, which no path of the block meets
create_clock -name clk -period 2.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
