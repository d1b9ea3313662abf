# A session of its own: extraction rewrites the wires' encoding and drops the
# router's patches, so the session that edits and writes the database never
# extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SWP_ECO_INPUT) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(SWP_ECO_SPEF)
write_spef $spef

# With SWP_ECO_CAP_SCALES (corner and factor pairs), one copy of the SPEF per
# corner whose capacitance unit is scaled by the factor, as sign-off scales the
# nominal extraction at its slow and fast corners.
if {[env_var_exists_and_non_empty SWP_ECO_CAP_SCALES]} {
  foreach {corner scale} $::env(SWP_ECO_CAP_SCALES) {
    set in [open $spef]
    set out [open [file rootname $spef]_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        incr scaled
      }
      puts $out $line
    }
    close $in
    close $out
    if {$scaled != 1} {
      error "eco: $spef has $scaled capacitance unit lines, not one"
    }
  }
}
