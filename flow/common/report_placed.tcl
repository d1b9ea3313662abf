foreach name {SWP_CHECK_ODB SWP_CHECK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "report_placed: $name does not name a readable file"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWP_CHECK_ODB)
read_sdc $::env(SWP_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
puts [format "placed cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilisation %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# the target runs this with the slow corner alone
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3
