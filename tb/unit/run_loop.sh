#!/bin/sh
# ============================================================================
# run_loop.sh
# Build and run the loop_slice unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/loop}

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 2 \
  --top-module loop_tb -Mdir "$build" \
  "$root/rtl/csm_pkg.sv" "$root/tb/models/sg13g2_slgcp_1.v" "$root/rtl/csm_clock_gate.sv" "$root/rtl/csm_maf.sv" "$root/rtl/loop_slice.sv" \
  "$root/tb/unit/loop_tb.sv" > "$build/verilator.log" 2>&1
"$build/Vloop_tb" | tee "$build/run.log" | grep -v '^- '
tail -n 20 "$build/run.log" | grep -q ' passed, 0 failed$'
