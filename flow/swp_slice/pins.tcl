source flow/common/query.tcl
set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set micron [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($micron)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($micron)}]

# link pins in the gaps beside the state SRAM
lassign [box_of [instances_of $block RM_IHPSG13_1P_256x64_*]] state_left state_bottom state_right
set_io_pin_constraint -pin_names [port_names $block {rx_a_* tx_a_*}] \
  -region [format "bottom:%.2f-%.2f" $core_left [expr {$state_left - $halo_x}]]
set_io_pin_constraint -pin_names [port_names $block {rx_b_* tx_b_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$state_right + $halo_x}] $core_right]

# top interface on the north edge east of the parameter SRAM, clock at its centre
set group_length 370.0
lassign [box_of [instances_of $block RM_IHPSG13_1P_256x32_*]] parameters_left parameters_bottom parameters_right
set group_left [expr {$parameters_right + $halo_x}]
set group_right [expr {min($group_left + $group_length, $core_right)}]
set group_centre [expr {round(($group_left + $group_right) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal2 -location [list $group_centre $die_top] -pin_size {0.2 0.6} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names $block {rst_n fbw_* dec_* deq_* fbr_* pcf_* cfg_* scan_* mbist_*}] \
  -region [format "top:%.2f-%.2f" $group_left $group_right]
