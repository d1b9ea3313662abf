# four clk chains on scan_in[3:0] and scan_out[3:0], ports on the north edge
set scan_chains {clk {0 1 2 3}}
set scan_edge north
source flow/common/scan_stitch.tcl
