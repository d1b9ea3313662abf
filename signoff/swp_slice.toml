include = "signoff/swp_slice.limits.toml"
design = "designs/swp_slice.json"

# the flow's build folder (its FLOW_BUILD)
[vars]
build = "build"

[files]
synth = "$build/swp_slice/results/1_2_yosys.v"
odb = "$build/swp_slice/results/6_final.odb"
gds = "$build/swp_slice/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# used only by the rest of the RTL, which the bench builds around the slice
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Links sit on the block edge and keep the block's budget. The top interface is
# registered on both sides: the slice keeps 3.0 ns of the cycle and 4.5 ns is left
# for the top's register, up to 1.5 mm of repeated wire and 0.3 ns of skew. The
# reset reaches every flop of the slice, so its split is turned round.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.6]

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 15

# The top's TopMetal2 straps (10 um wide, 80 um apart for each rail) cross every
# TopMetal1 strap of the slice and are joined to it by TopVia2 arrays, so the
# slice is fed at those crossings: VDD at y = 50 + 80k, VSS at y = 10 + 80k.
[power]
sources.VDD = [
  ["TopMetal1", 104.8, 50.0], ["TopMetal1", 244.8, 50.0], ["TopMetal1", 384.8, 50.0], ["TopMetal1", 524.8, 50.0], ["TopMetal1", 664.8, 50.0], ["TopMetal1", 804.8, 50.0],
  ["TopMetal1", 104.8, 130.0], ["TopMetal1", 244.8, 130.0], ["TopMetal1", 384.8, 130.0], ["TopMetal1", 524.8, 130.0], ["TopMetal1", 664.8, 130.0], ["TopMetal1", 804.8, 130.0],
  ["TopMetal1", 104.8, 210.0], ["TopMetal1", 244.8, 210.0], ["TopMetal1", 384.8, 210.0], ["TopMetal1", 524.8, 210.0], ["TopMetal1", 664.8, 210.0], ["TopMetal1", 804.8, 210.0],
  ["TopMetal1", 104.8, 290.0], ["TopMetal1", 244.8, 290.0], ["TopMetal1", 384.8, 290.0], ["TopMetal1", 524.8, 290.0], ["TopMetal1", 664.8, 290.0], ["TopMetal1", 804.8, 290.0],
  ["TopMetal1", 104.8, 370.0], ["TopMetal1", 244.8, 370.0], ["TopMetal1", 384.8, 370.0], ["TopMetal1", 524.8, 370.0], ["TopMetal1", 664.8, 370.0], ["TopMetal1", 804.8, 370.0],
  ["TopMetal1", 104.8, 450.0], ["TopMetal1", 244.8, 450.0], ["TopMetal1", 384.8, 450.0], ["TopMetal1", 524.8, 450.0], ["TopMetal1", 664.8, 450.0], ["TopMetal1", 804.8, 450.0],
  ["TopMetal1", 104.8, 530.0], ["TopMetal1", 244.8, 530.0], ["TopMetal1", 384.8, 530.0], ["TopMetal1", 524.8, 530.0], ["TopMetal1", 664.8, 530.0], ["TopMetal1", 804.8, 530.0],
  ["TopMetal1", 104.8, 610.0], ["TopMetal1", 244.8, 610.0], ["TopMetal1", 384.8, 610.0], ["TopMetal1", 524.8, 610.0], ["TopMetal1", 664.8, 610.0], ["TopMetal1", 804.8, 610.0],
  ["TopMetal1", 104.8, 690.0], ["TopMetal1", 244.8, 690.0], ["TopMetal1", 384.8, 690.0], ["TopMetal1", 524.8, 690.0], ["TopMetal1", 664.8, 690.0], ["TopMetal1", 804.8, 690.0],
  ["TopMetal1", 104.8, 770.0], ["TopMetal1", 244.8, 770.0], ["TopMetal1", 384.8, 770.0], ["TopMetal1", 524.8, 770.0], ["TopMetal1", 664.8, 770.0], ["TopMetal1", 804.8, 770.0],
  ["TopMetal1", 104.8, 850.0], ["TopMetal1", 244.8, 850.0], ["TopMetal1", 384.8, 850.0], ["TopMetal1", 524.8, 850.0], ["TopMetal1", 664.8, 850.0], ["TopMetal1", 804.8, 850.0],
  ["TopMetal1", 104.8, 930.0], ["TopMetal1", 244.8, 930.0], ["TopMetal1", 384.8, 930.0], ["TopMetal1", 524.8, 930.0], ["TopMetal1", 664.8, 930.0], ["TopMetal1", 804.8, 930.0]]
sources.VSS = [
  ["TopMetal1", 34.8, 10.0], ["TopMetal1", 174.8, 10.0], ["TopMetal1", 314.8, 10.0], ["TopMetal1", 454.8, 10.0], ["TopMetal1", 594.8, 10.0], ["TopMetal1", 734.8, 10.0], ["TopMetal1", 874.8, 10.0],
  ["TopMetal1", 34.8, 90.0], ["TopMetal1", 174.8, 90.0], ["TopMetal1", 314.8, 90.0], ["TopMetal1", 454.8, 90.0], ["TopMetal1", 594.8, 90.0], ["TopMetal1", 734.8, 90.0], ["TopMetal1", 874.8, 90.0],
  ["TopMetal1", 34.8, 170.0], ["TopMetal1", 174.8, 170.0], ["TopMetal1", 314.8, 170.0], ["TopMetal1", 454.8, 170.0], ["TopMetal1", 594.8, 170.0], ["TopMetal1", 734.8, 170.0], ["TopMetal1", 874.8, 170.0],
  ["TopMetal1", 34.8, 250.0], ["TopMetal1", 174.8, 250.0], ["TopMetal1", 314.8, 250.0], ["TopMetal1", 454.8, 250.0], ["TopMetal1", 594.8, 250.0], ["TopMetal1", 734.8, 250.0], ["TopMetal1", 874.8, 250.0],
  ["TopMetal1", 34.8, 330.0], ["TopMetal1", 174.8, 330.0], ["TopMetal1", 314.8, 330.0], ["TopMetal1", 454.8, 330.0], ["TopMetal1", 594.8, 330.0], ["TopMetal1", 734.8, 330.0], ["TopMetal1", 874.8, 330.0],
  ["TopMetal1", 34.8, 410.0], ["TopMetal1", 174.8, 410.0], ["TopMetal1", 314.8, 410.0], ["TopMetal1", 454.8, 410.0], ["TopMetal1", 594.8, 410.0], ["TopMetal1", 734.8, 410.0], ["TopMetal1", 874.8, 410.0],
  ["TopMetal1", 34.8, 490.0], ["TopMetal1", 174.8, 490.0], ["TopMetal1", 314.8, 490.0], ["TopMetal1", 454.8, 490.0], ["TopMetal1", 594.8, 490.0], ["TopMetal1", 734.8, 490.0], ["TopMetal1", 874.8, 490.0],
  ["TopMetal1", 34.8, 570.0], ["TopMetal1", 174.8, 570.0], ["TopMetal1", 314.8, 570.0], ["TopMetal1", 454.8, 570.0], ["TopMetal1", 594.8, 570.0], ["TopMetal1", 734.8, 570.0], ["TopMetal1", 874.8, 570.0],
  ["TopMetal1", 34.8, 650.0], ["TopMetal1", 174.8, 650.0], ["TopMetal1", 314.8, 650.0], ["TopMetal1", 454.8, 650.0], ["TopMetal1", 594.8, 650.0], ["TopMetal1", 734.8, 650.0], ["TopMetal1", 874.8, 650.0],
  ["TopMetal1", 34.8, 730.0], ["TopMetal1", 174.8, 730.0], ["TopMetal1", 314.8, 730.0], ["TopMetal1", 454.8, 730.0], ["TopMetal1", 594.8, 730.0], ["TopMetal1", 734.8, 730.0], ["TopMetal1", 874.8, 730.0],
  ["TopMetal1", 34.8, 810.0], ["TopMetal1", 174.8, 810.0], ["TopMetal1", 314.8, 810.0], ["TopMetal1", 454.8, 810.0], ["TopMetal1", 594.8, 810.0], ["TopMetal1", 734.8, 810.0], ["TopMetal1", 874.8, 810.0],
  ["TopMetal1", 34.8, 890.0], ["TopMetal1", 174.8, 890.0], ["TopMetal1", 314.8, 890.0], ["TopMetal1", 454.8, 890.0], ["TopMetal1", 594.8, 890.0], ["TopMetal1", 734.8, 890.0], ["TopMetal1", 874.8, 890.0],
  ["TopMetal1", 34.8, 970.0], ["TopMetal1", 174.8, 970.0], ["TopMetal1", 314.8, 970.0], ["TopMetal1", 454.8, 970.0], ["TopMetal1", 594.8, 970.0], ["TopMetal1", 734.8, 970.0], ["TopMetal1", 874.8, 970.0]]

[[mode]]
name = "func"
sdc = ["constraints/swp_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/swp_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swp_slice_shift.sdc"]

[[extra_bench]]
top = "swp_slice_tb"
files = ["tb/swp_slice_tb.sv"]
plusargs = ["+test=decision", "+test=sweep", "+test=egress", "+test=pcf"]

# ports of the interface that the slice's logic has no use for
[[allow]]
what = "unread_input"
names = ["deq_len_tt", "scan_mode"]
reason = "TT frames start only inside their window, where no fit check applies, so the TT head length is not read; the slice has no clock gate or reset synchroniser for scan_mode to switch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
