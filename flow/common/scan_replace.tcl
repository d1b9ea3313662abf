# cells as synthesised, once ABC's buffers are gone
set block [ord::get_db_block]
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
}
puts "synthesised cells without ABC buffers: $cells, of them $flops sequential"

# Flops become scan flops now, before the power grid: on this kit scan_replace
# fails once the grid exists. The chains are stitched after global placement.
scan_replace

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"
