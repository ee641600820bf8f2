#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the top-level testbench and runs every run
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/liard-build/bench}
jobs=${BENCH_JOBS:-3}
period_ns=${BENCH_PERIOD_NS:-8.68}
design_dir=${BENCH_RTL:-$root/rtl}
package=${BENCH_PACKAGE:-$design_dir/csm_pkg.sv}
run_root=${BENCH_RUN_ROOT:-$root}

runs=(workload core_reset apb_reset collisions hypotheses loop_params queue_full registers peak_window turns beside chain)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ----------------------------------------------------------------------------
# Sources: packages first, then the design, kit models and the bench
# ----------------------------------------------------------------------------

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=()
files+=("$package")
for f in "$design_dir"/*_pkg.sv; do
  [ -f "$f" ] && [ "$(basename "$f")" != csm_pkg.sv ] && files+=("$f")
done
for f in "$design_dir"/*.sv; do
  case "$f" in
    *_pkg.sv) ;;
    *) files+=("$f") ;;
  esac
done
files+=("$root/tb/models/sg13g2_slgcp_1.v")
for macro in 64x64 256x64 512x32 256x32; do
  files+=("$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
done
files+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
files+=("$root/model/csm_model_pkg.sv" "$root/model/csm_loop_model_pkg.sv" "$root/model/csm_front_model_pkg.sv")
files+=("$root/model/csm_detect_model_pkg.sv")
files+=("$root/tb/csm_tb_pkg.sv" "$root/tb/liard_csm_tb.sv")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$build/logs"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module liard_csm_tb +define+FUNCTIONAL -I"$root/tb" -I"$design_dir" \
      -j "$jobs" -Mdir "$build/obj" -o Vliard_csm_tb "${files[@]}" > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "bench build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs, in parallel from the repository root
# ----------------------------------------------------------------------------

run_one() {
  local name=$1
  local log=$build/logs/$name.log
  local t0 t1
  t0=$(date +%s.%N)
  (cd "$run_root" && "$build/obj/Vliard_csm_tb" "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1)
  t1=$(date +%s.%N)
  local verdict=FAIL
  # the simulator's own closing lines start with "- "
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" "$log"; then
    verdict=PASS
  fi
  printf "%-12s %s %6.1f s\n" "$name" "$verdict" "$(echo "$t1 - $t0" | bc)"
}
export -f run_one
export build root run_root period_ns

printf "%s\n" "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$build/logs/summary.txt"

passed=$(grep -c " PASS " "$build/logs/summary.txt")
failed=$(grep -c " FAIL " "$build/logs/summary.txt")
grep -h -e "^FIGURE" "$build/logs/workload.log" 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
