include = "signoff/swp_group.limits.toml"
design = "designs/swp_group.json"
patience = 4

# the flow's build folder (its FLOW_BUILD), which holds the slice's folder too
[vars]
build = "build"

[files]
synth = "$build/swp_group/results/1_2_yosys.v"
odb = "$build/swp_group/results/6_final.odb"
gds = "$build/swp_group/results/6_final.gds"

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
lef = "$build/swp_slice/results/swp_slice.lef"
gds = "$build/swp_slice/results/6_final.gds"
lib = { slow = "$build/swp_slice/results/swp_slice_slow.lib", typical = "$build/swp_slice/results/swp_slice_typ.lib", fast = "$build/swp_slice/results/swp_slice_fast.lib" }
report = "$build/signoff/swp_slice/report.json"

# The tester is given a third of the core cycle each way on the test ports.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# in shift mode the locked port entries name no mode, so the block budgets are repeated
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "time_*"
modes = ["shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# five taps per rail on the northernmost TopMetal2 straps
[power]
sources.VDD = [["TopMetal2", 361.8, 1893.78], ["TopMetal2", 1085.5, 1893.78], ["TopMetal2", 1809.1, 1893.78], ["TopMetal2", 2532.8, 1893.78], ["TopMetal2", 3256.4, 1893.78]]
sources.VSS = [["TopMetal2", 361.8, 1933.78], ["TopMetal2", 1085.5, 1933.78], ["TopMetal2", 1809.1, 1933.78], ["TopMetal2", 2532.8, 1933.78], ["TopMetal2", 3256.4, 1933.78]]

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
from = ["u_bridge.request_level", "u_bridge.ack_level"]
reason = "the register bridge's request and acknowledge levels, each synchronised into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_write_data"]
to = ["u_bridge.captured_address", "u_bridge.captured_write", "u_bridge.captured_write_data"]
reason = "held on the reg_clk side from the request until the acknowledge returns; captured in clk when the synchronised request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data"]
to = ["u_bridge.read_data_out"]
reason = "held in clk once the access ends; taken into reg_clk when the synchronised acknowledge level rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, released through a synchroniser in each domain. Each is asserted at once, and no register that a reset clears is sampled by one that the same reset leaves alone, except through a synchroniser: reg_rst_n clears only the bridge's reg_clk half, whose held words have no reset, and the bridge's clk half and every register that samples it are cleared by rst_n alone"

[[crossing]]
scheme = "static"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive during shift, and the synchronisers are bypassed"
