{
  "top": "kieserite",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kieserite_tb",
    "files": [
      "tb/models/*.sv",
      "tb/kieserite_tb_pkg.sv",
      "tb/kieserite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fir"
    ],
    "plusargs": [
      "+test=workload",
      "+test=alu",
      "+test=pred",
      "+test=loops",
      "+test=lsu",
      "+test=conflict",
      "+test=clash",
      "+test=kernels",
      "+test=framing,ctx_cut_header",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=drops,irq"
    ],
    "seconds": 10
  },
  "spec": "doc/interface.rst",
  "model": "model/kieserite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "kieserite_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kieserite.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scaling Kernel Speedup to Application-Level Performance with CGRAs: Stream Programs",
      "A Low-Energy Heterogeneous Reconfigurable DSP IC"
    ]
  }
}
