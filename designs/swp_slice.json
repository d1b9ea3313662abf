{
  "top": "swp_slice",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swp_tb",
    "files": [
      "rtl/top/*.v",
      "tb/swp_ref_model.sv",
      "tb/swp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swp_slice/config.mk",
    "sdc": [
      "constraints/swp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
