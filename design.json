{
  "top": "allium_ed",
  "files": [
    "rtl/ed_pkg.sv",
    "rtl/ed_sync.sv",
    "rtl/ed_clk_mux.sv",
    "rtl/ed_clk_gate.sv",
    "rtl/ed_sram_2p_64x64.sv",
    "rtl/ed_sram_1p_256x128.sv",
    "rtl/ed_in_buf.sv",
    "rtl/ed_quant.sv",
    "rtl/ed_lane.sv",
    "rtl/ed_err_row.sv",
    "rtl/ed_code_asm.sv",
    "rtl/ed_part.sv",
    "rtl/ed_pll.sv",
    "rtl/ed_clk_rst.sv",
    "rtl/ed_cfg.sv",
    "rtl/ed_ingress.sv",
    "rtl/ed_sched.sv",
    "rtl/ed_spine_pipe.sv",
    "rtl/ed_egress.sv",
    "rtl/allium_ed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "allium_ed_tb",
    "files": [
      "tb/ed_tb_pkg.sv",
      "tb/allium_ed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ref",
      "+test=reset_both",
      "+test=full_width",
      "+test=three_groups",
      "+test=smallest",
      "+test=saturate",
      "+test=config_in_flight",
      "+test=backpressure",
      "+test=malformed",
      "+test=single_subfield"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ed_model.py",
  "macros": [
    "ed_pll",
    "ed_part",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/allium_ed_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpx_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
