{
  "top": "fmc",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/fmc_act.sv",
    "rtl/fmc_cap.sv",
    "rtl/fmc_cfg.sv",
    "rtl/fmc_dly.sv",
    "rtl/fmc_drn.sv",
    "rtl/fmc_em.sv",
    "rtl/fmc_fmt.sv",
    "rtl/fmc_hdr.sv",
    "rtl/fmc_mir.sv",
    "rtl/fmc_pol.sv",
    "rtl/fmc_reset.sv",
    "rtl/fmc_ring.sv",
    "rtl/fmc_tap.sv",
    "rtl/fmc_vrd.sv",
    "rtl/fmc_wc.sv",
    "rtl/fmc_xt.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/fmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "mgmt_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmc_tb",
    "files": [
      "tb/fmc_model.sv",
      "tb/fmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/arcs.txt"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both",
      "+test=maxlen",
      "+test=tracker",
      "+test=config_hazard",
      "+test=mirror_full",
      "+test=ring",
      "+test=policer",
      "+test=events",
      "+test=arcs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fmc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fmc/setup.tcl",
    "sdc": [
      "flow/fmc/fmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
