{
  "top": "swp_group",
  "files": ["rtl/common/*.v", "rtl/slice/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "swp_tb",
    "files": ["tb/swp_ref_model.sv", "tb/swp_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=redundancy",
      "+test=policing",
      "+test=errors",
      "+test=exhaustion",
      "+test=schedule",
      "+test=registers",
      "+test=resets",
      "+test=sync",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/swp_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "swp_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/swp_group/config.mk", "sdc": ["constraints/swp_group_func.sdc"]},
  "goal": {"figure": "bench_tx_frame_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
