source flow/common/query.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($micron)}]

# Each block link pin lies under the slice pin that it feeds, so the link nets
# cross only the core margin.
set slices [instances_of $block swp_slice]
foreach slice $slices {
  foreach plane {a b} {
    set ports {}
    set left Inf
    set right -Inf
    foreach iterm [$slice getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match rx_${plane}_* $pin] && ![string match tx_${plane}_* $pin]} {
        continue
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend ports [$bterm getName]
      }
      set box [$iterm getBBox]
      set left [expr {min($left, [$box xMin] / double($micron))}]
      set right [expr {max($right, [$box xMax] / double($micron))}]
    }
    set_io_pin_constraint -pin_names $ports -region [format "bottom:%.2f-%.2f" [expr {$left - 2}] [expr {$right + 2}]]
  }
}

# register port, time output, resets and test ports on the west edge, beside the
# queue region's west end, which holds the bridge, the reset synchronisers, the
# memory test controller and the compression master
lassign [box_of [lindex $slices 0]] slice_left slice_bottom slice_right slice_top
set_io_pin_constraint -pin_names [port_names $block {reg_* time_* rst_n scan_* mbist_*}] \
  -region [format "left:%.2f-%.2f" [expr {$slice_top + 10}] [expr {$slice_top + 300}]]

# clock at the northwest corner, where the chip's spine ends
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr {$core_top - 5.04}]] -pin_size {0.6 0.2} \
  -force_to_die_boundary
