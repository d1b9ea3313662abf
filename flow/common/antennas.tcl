# Antenna repair with a margin, so that detailed routing's detours seldom need
# another round of diodes and routing.
repair_antennas -iterations $::env(SWP_ANTENNA_ITERATIONS) -ratio_margin $::env(SWP_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
