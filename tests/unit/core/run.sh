#!/bin/sh
# Lint of the top and the core smoke testbench
set -e
cd "$(dirname "$0")/../../.."
build=$(pwd)/build/unit_core
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="rtl/aes_sbox.sv rtl/aes_inv_sbox.sv rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/sram_data.sv
  rtl/sram_tag.sv rtl/apb_regs.sv rtl/axi_read.sv rtl/cache_ctrl.sv rtl/fill_buffer.sv rtl/tweak_encrypt.sv
  rtl/decrypt_engine.sv rtl/yarra_xip.sv"
mkdir -p "$build"

verilator --lint-only -Wall -j 2 --top-module yarra_xip tests/unit/core/lint.vlt $rtl \
  tests/unit/axi_apb/stubs/RM_IHPSG13_1P_256x16_c2_bm_bist.sv tests/unit/axi_apb/stubs/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
  tests/unit/axi_apb/models/sg13g2_slgcp_1.sv

python3 tests/unit/core/gen_lines.py --out "$build/vectors"

verilator --binary --timing -j 1 --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/core_tb" \
  --top-module core_tb $rtl "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  tests/unit/axi_apb/models/sg13g2_slgcp_1.sv tests/unit/core/core_tb.sv -o core_tb > "$build/core_tb_build.log"
"$build/core_tb/core_tb" +vectors="$build/vectors" | tee "$build/core_tb.log"
grep -q "^BENCH PASS" "$build/core_tb.log"
