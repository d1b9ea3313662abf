# A session of its own: extraction rewrites the wires' encoding and drops the
# router's patches, so the session that edits and writes the database never
# extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SWP_ECO_INPUT) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(SWP_ECO_SPEF)
