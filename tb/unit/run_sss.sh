#!/bin/sh
# ============================================================================
# run_sss.sh
# Build and run the SSS detector unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/sss}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 +define+FUNCTIONAL \
  --top-module sss_tb -Mdir "$build" -o sss_tb \
  "$root/rtl/csm_pkg.sv" "$root/rtl/csm_sss_constants_pkg.sv" \
  "$root/rtl/csm_sram_64x64.sv" "$root/rtl/csm_sram_256x64.sv" \
  "$root/rtl/csm_pfloat_convert.sv" "$root/tb/models/sg13g2_slgcp_1.v" "$root/rtl/csm_clock_gate.sv" "$root/rtl/csm_maf.sv" \
  "$root/rtl/sss_multiplier.sv" "$root/rtl/sss_transform.sv" "$root/rtl/sss_search.sv" \
  "$root/rtl/sss_intake.sv" "$root/rtl/sss_detector.sv" "$root/rtl/cell_table.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/unit/sss_tb.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/sss_tb" "$@" | tee "$build/run.log"
grep -v '^- ' "$build/run.log" | tail -n 1 | grep -q ' passed, 0 failed$'
