#!/bin/sh
# Unit testbenches of axi_read and apb_regs, and lint of the top with stand-ins for the other units
set -e
cd "$(dirname "$0")/../../.."
build=$(pwd)/build/unit_axi
mkdir -p "$build"

verilator --lint-only -Wall -j 2 --Mdir "$build/lint" --top-module yarra_xip tests/unit/axi_apb/lint.vlt \
  rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/sram_data.sv rtl/sram_tag.sv rtl/apb_regs.sv \
  rtl/axi_read.sv rtl/yarra_xip.sv tests/unit/axi_apb/stubs/*.sv tests/unit/axi_apb/models/sg13g2_slgcp_1.sv

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/axi_read_tb" \
  --top-module axi_read_tb rtl/axi_read.sv tests/unit/axi_apb/axi_read_tb.sv -o axi_read_tb > "$build/axi_read_build.log"
"$build/axi_read_tb/axi_read_tb" | tee "$build/axi_read.log"
grep -q "^BENCH PASS" "$build/axi_read.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/apb_regs_tb" \
  --top-module apb_regs_tb rtl/apb_regs.sv rtl/sync_bit.sv rtl/clock_gate.sv tests/unit/axi_apb/models/sg13g2_slgcp_1.sv \
  tests/unit/axi_apb/apb_regs_tb.sv -o apb_regs_tb > "$build/apb_regs_build.log"
"$build/apb_regs_tb/apb_regs_tb" | tee "$build/apb_regs.log"
grep -q "^BENCH PASS" "$build/apb_regs.log"
