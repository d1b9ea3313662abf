# Chains 0 to 15 pass through the slices. The top's own flops form four clk chains
# and one reg_clk chain, with their ports on the west edge.
set scan_chains {clk {16 17 18 19} reg_clk {20}}
set scan_edge west
source flow/common/scan_stitch.tcl
