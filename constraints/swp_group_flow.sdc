# One file serves every stage of the flow. scan_en, scan_mode and mbist_mode are
# left free and timed as inputs, so that placement and repair see the functional,
# memory test and shift paths together, and shift paths get hold repair.
set ::swp_mode flow
source constraints/swp_group.sdc
