include = "signoff/swp_slice.limits.toml"
design = "designs/swp_slice.json"

[files]
synth = "build/swp_slice/results/ihp-sg13g2/swp_slice/base/1_2_yosys.v"
odb = "build/swp_slice/results/ihp-sg13g2/swp_slice/base/6_final.odb"
gds = "build/swp_slice/results/ihp-sg13g2/swp_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# used only by the rest of the RTL, which the bench builds around the slice
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
