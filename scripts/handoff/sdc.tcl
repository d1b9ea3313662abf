source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWP_HANDOFF_ODB)
set views $::env(SWP_HANDOFF_VIEWS)
set design $::env(DESIGN_NAME)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# The constraints pick each clock's reference register by its arrival at every
# corner loaded. With all corners in the session the SDC names one register for
# all of them, the one whose arrival lies nearest the mean at every corner.
set ::clock_tree_built 1
set ::swp_mode $::env(SWP_HANDOFF_MODE)
source constraints/$design.sdc

if {[env_var_exists_and_non_empty SWP_HANDOFF_SDC]} {
  write_sdc -no_timestamp -digits 6 $::env(SWP_HANDOFF_SDC)
}

# One summary for each corner loaded. Loads set after the parasitics are timed
# right only once the parasitics are read again.
if {[env_var_exists_and_non_empty SWP_HANDOFF_TIMING]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  source scripts/handoff/slack.tcl
  foreach corner $::env(CORNERS) {
    write_slack_summary $::env(SWP_HANDOFF_TIMING)_$corner.tsv $::swp_mode $corner
  }
}
