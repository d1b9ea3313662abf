source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SWP_HANDOFF_ODB)

# The flow's own netlist leaves out the antenna diodes as physical cells, while
# the extraction loads every net with their pins. Only cells without a signal
# pin (fillers, decap, taps) are left out here.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![has_signal_pins $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SWP_HANDOFF_NETLIST)
