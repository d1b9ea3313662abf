# Setup is repaired before legalisation, so that placement is judged on the paths
# themselves and not on repair_design's first buffer trees (on the top's reset
# net, a chain of fifteen small buffers). Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
