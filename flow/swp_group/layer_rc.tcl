# Layer capacitance for the top's global route, by corner. The kit's setRC
# gives Metal5 0.086 fF/um; sign-off's extraction of top-17 reads a median of
# 0.221 on nets mostly on Metal5 (scripts/layer_caps.py, the runs' Top timing
# notes), and scales capacitance by 1.12 at slow and 0.88 at fast. The values
# are those medians; Metal2 keeps the kit's 0.169, above its median of 0.152.
# Resistance is the kit's (TopMetal1: 0.021 ohm/sq at 1.64 um, from the LEF).
set layer_caps {
  Metal2 0.169
  Metal3 0.201
  Metal4 0.188
  Metal5 0.221
  TopMetal1 0.149
}
set layer_resistance {
  Metal2 2.53519E-03
  Metal3 1.54329E-03
  Metal4 6.31424E-04
  Metal5 6.84051E-04
  TopMetal1 1.28049E-05
}
set corner_scale {slow 1.12 fast 0.88 typ 1.0}

foreach name $::env(CORNERS) {
  if {![dict exists $corner_scale $name]} {
    error "layer_rc: no capacitance scale for corner $name"
  }
  set scale [dict get $corner_scale $name]
  foreach {layer cap} $layer_caps {
    set_layer_rc -corner $name -layer $layer -resistance [dict get $layer_resistance $layer] \
      -capacitance [expr {$cap * $scale * 1e-3}]
  }
  puts "layer_rc: $name at [format %.2f $scale] times the medians"
}
