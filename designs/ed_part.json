{
  "top": "ed_part",
  "files": [
    "rtl/ed_pkg.sv",
    "rtl/ed_clk_gate.sv",
    "rtl/ed_sram_2p_64x64.sv",
    "rtl/ed_sram_1p_256x128.sv",
    "rtl/ed_in_buf.sv",
    "rtl/ed_quant.sv",
    "rtl/ed_lane.sv",
    "rtl/ed_err_row.sv",
    "rtl/ed_code_asm.sv",
    "rtl/ed_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "allium_ed_tb",
    "files": [
      "rtl/ed_sync.sv",
      "rtl/ed_clk_mux.sv",
      "rtl/ed_pll.sv",
      "rtl/ed_clk_rst.sv",
      "rtl/ed_cfg.sv",
      "rtl/ed_ingress.sv",
      "rtl/ed_sched.sv",
      "rtl/ed_spine_pipe.sv",
      "rtl/ed_egress.sv",
      "rtl/allium_ed.sv",
      "tb/ed_tb_pkg.sv",
      "tb/allium_ed_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+period_ns=20 +test=workload",
      "+period_ns=20 +test=reset_core",
      "+period_ns=20 +test=reset_ref",
      "+period_ns=20 +test=reset_both",
      "+period_ns=20 +test=full_width",
      "+period_ns=20 +test=three_groups",
      "+period_ns=20 +test=smallest",
      "+period_ns=20 +test=saturate",
      "+period_ns=20 +test=config_in_flight",
      "+period_ns=20 +test=backpressure",
      "+period_ns=20 +test=malformed",
      "+period_ns=20 +test=single_subfield"
    ]
  },
  "spec": null,
  "model": "model/ed_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ed_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
