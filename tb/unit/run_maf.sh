#!/bin/sh
# ============================================================================
# run_maf.sh
# Build and run the csm_maf unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/maf}

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 2 \
  --top-module maf_tb -Mdir "$build" \
  "$root/tb/models/sg13g2_slgcp_1.v" "$root/rtl/csm_clock_gate.sv" \
  "$root/rtl/csm_maf.sv" "$root/tb/unit/maf_tb.sv" > "$build/verilator.log" 2>&1
"$build/Vmaf_tb" | tee "$build/run.log" | grep -v '^- '
tail -n 20 "$build/run.log" | grep -q ' passed, 0 failed$'
