# One file serves every stage of the flow. scan_en, scan_mode and mbist_mode are
# left free and timed as inputs, so that placement and repair see the functional,
# memory test and shift paths together, and shift paths get hold repair.
set ::swp_mode flow
source constraints/swp_group.sdc

# The kit has one drive of its complex gates (o21ai, nand3), whose 2 ns edges on
# long nets repair_timing leaves alone. A tighter slew than the Liberty's makes
# repair_design buffer those nets.
set_max_transition 1.0 [current_design]
