include = "signoff/swp_group.limits.toml"
design = "designs/swp_group.json"
patience = 4

[files]
synth = "build/swp_group/results/ihp-sg13g2/swp_group/base/1_2_yosys.v"
odb = "build/swp_group/results/ihp-sg13g2/swp_group/base/6_final.odb"
gds = "build/swp_group/results/ihp-sg13g2/swp_group/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "swp_slice"
lef = "build/swp_slice/abstract/swp_slice.lef"
gds = "build/swp_slice/results/ihp-sg13g2/swp_slice/base/6_final.gds"
lib = { slow = "build/swp_slice/abstract/swp_slice_slow.lib", typical = "build/swp_slice/abstract/swp_slice_typ.lib", fast = "build/swp_slice/abstract/swp_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/swp_group_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/swp_group_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swp_group_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the host's request level, synchronised into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a synchroniser in each domain"
