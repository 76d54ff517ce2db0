{
  "top": "yarra_xip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_data.sv",
    "rtl/sram_tag.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_inv_sbox.sv",
    "rtl/decrypt_engine.sv",
    "rtl/tweak_encrypt.sv",
    "rtl/apb_regs.sv",
    "rtl/axi_read.sv",
    "rtl/cache_ctrl.sv",
    "rtl/fill_buffer.sv",
    "rtl/yarra_xip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_apb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_apb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "yarra_xip_tb",
    "files": ["tb/xts_ref_pkg.sv", "tb/bench_pkg.sv", "tb/yarra_xip_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=review",
      "+test=errors",
      "+test=resets",
      "+test=sweep",
      "+test=apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/yarra_xip.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/yarra_xip.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
