if {![info exists ::env(SWP_CHECK_ODB)] || ![file readable $::env(SWP_CHECK_ODB)]} {
  error "congestion: SWP_CHECK_ODB does not name a readable database"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWP_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt
