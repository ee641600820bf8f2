#!/bin/sh
# ============================================================================
# run_regs.sh
# Build and run the partition register unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/regs}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 +define+FUNCTIONAL \
  --top-module regs_tb -Mdir "$build" -o regs_tb \
  "$root/rtl/csm_pkg.sv" "$root/tb/models/sg13g2_slgcp_1.v" "$root/rtl/csm_clock_gate.sv" \
  "$root/rtl/csm_maf.sv" "$root/rtl/csm_sram_256x64.sv" \
  "$root/rtl/band_input.sv" "$root/rtl/band_regs.sv" "$root/rtl/cell_table.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/unit/regs_tb.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/regs_tb" | tee "$build/run.log"
grep -q "^BENCH PASS$" "$build/run.log"
