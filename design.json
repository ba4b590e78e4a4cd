{
  "top": "emu_engine",
  "files": [
    "rtl/emu_ctrl_pkg.sv",
    "rtl/emu_ortho_pkg.sv",
    "rtl/emu_apb.sv",
    "rtl/emu_aset.sv",
    "rtl/emu_aset_fifo.sv",
    "rtl/emu_aset_mac.sv",
    "rtl/emu_aset_norm.sv",
    "rtl/emu_aset_pivot.sv",
    "rtl/emu_aset_recip.sv",
    "rtl/emu_aset_wfile.sv",
    "rtl/emu_clkgate.sv",
    "rtl/emu_clkmux.sv",
    "rtl/emu_clkrst.sv",
    "rtl/emu_ctrl.sv",
    "rtl/emu_ctrl_link.sv",
    "rtl/emu_extreme.sv",
    "rtl/emu_ingress.sv",
    "rtl/emu_lane.sv",
    "rtl/emu_ortho.sv",
    "rtl/emu_ortho_dp.sv",
    "rtl/emu_ortho_mul.sv",
    "rtl/emu_ortho_post.sv",
    "rtl/emu_ortho_seq.sv",
    "rtl/emu_proj.sv",
    "rtl/emu_sram_256x16.sv",
    "rtl/emu_sram_2p_256x32.sv",
    "rtl/emu_sram_512x32.sv",
    "rtl/emu_sram_512x64.sv",
    "rtl/emu_sync2.sv",
    "rtl/emu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "apb_pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emu_engine_tb",
    "files": [
      "tb/emu_tb_source.sv",
      "tb/emu_tb_sink.sv",
      "tb/emu_tb_apb.sv",
      "tb/emu_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=p16",
      "+test=sum_to_one",
      "+test=large",
      "+test=loaded",
      "+test=stalls +seed=7",
      "+test=run_end +seed=4",
      "+test=refused_rank",
      "+test=busy_access +seed=3",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=11",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
