#!/usr/bin/env bash
# ============================================================================
# unit_tests.sh
# Runs every unit bench and sums their results
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/unit

passed=0
failed=0
for bench in front_end detect timer regs sss maf convert loop apb report record model crowd; do
  script=tb/unit/run_$bench.sh
  log=build/unit/$bench.log
  if [ ! -x "$script" ] && [ ! -f "$script" ]; then
    echo "unit: $script missing"
    failed=$((failed + 1))
    continue
  fi
  if BUILD_DIR="$root/build/unit/$bench" bash "$script" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "unit: $bench pass ($(grep -E '[0-9]+ passed, [0-9]+ failed' "$log" | tail -1))"
  else
    failed=$((failed + 1))
    echo "unit: $bench FAIL, last lines of $log:"
    tail -15 "$log" | sed 's/^/  | /'
  fi
done
echo "unit benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
