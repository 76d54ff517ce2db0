#!/bin/sh
# Unit testbench of apb_regs
set -e
cd "$(dirname "$0")/../../.."
build=$(pwd)/build/unit_axi
mkdir -p "$build"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/apb_regs_tb" \
  --top-module apb_regs_tb rtl/apb_regs.sv rtl/sync_bit.sv rtl/clock_gate.sv tests/unit/axi_apb/models/sg13g2_slgcp_1.sv \
  tests/unit/axi_apb/apb_regs_tb.sv -o apb_regs_tb > "$build/apb_regs_build.log"
"$build/apb_regs_tb/apb_regs_tb" | tee "$build/apb_regs.log"
grep -q "^BENCH PASS" "$build/apb_regs.log"
