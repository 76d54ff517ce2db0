{
  "top": "yarra_xip",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_data.sv",
    "build/eco/src/rtl/sram_tag.sv",
    "build/eco/src/rtl/aes_sbox.sv",
    "build/eco/src/rtl/aes_inv_sbox.sv",
    "build/eco/src/rtl/decrypt_engine.sv",
    "build/eco/src/rtl/tweak_encrypt.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/axi_read.sv",
    "build/eco/src/rtl/cache_ctrl.sv",
    "build/eco/src/rtl/fill_buffer.sv",
    "build/eco/src/rtl/yarra_xip.sv"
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
    "files": ["build/eco/src/tb/xts_ref_pkg.sv", "build/eco/src/tb/bench_pkg.sv", "build/eco/src/tb/yarra_xip_tb.sv"],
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
      "+test=apb",
      "+test=plaintext",
      "+test=plaintext_rate"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/yarra_xip.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/yarra_xip.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
