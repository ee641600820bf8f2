#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# The project's test command, run by CI on every landing
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export THREADS=${THREADS:-8}
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start
  start=$(date +%s)
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# signoff's verdict line decides; OPEN means every miss is listed as pending.
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log.raw" 2>&1
  local status=$?
  cat "$log.raw"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.raw" && [ $status -eq 0 ]
}

# The top's netlist for its early run, with the partition as a black box.
synth_top() {
  make kit &&
  mkdir -p build/ci/liard_csm/reports &&
  LEVEL=liard_csm DESIGN_JSON=design.json OUT_DIR=build/ci/liard_csm KIT_DIR=build/kit \
    HARDENED=csm_band THREADS=$THREADS TMPDIR=/tmp yosys -c flow/synth.tcl
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants
# ----------------------------------------------------------------------------
step signoff_function_csm_band signoff_step build/ci/function_csm_band \
  run signoff/csm_band.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_csm_band
step signoff_function_liard_csm signoff_step build/ci/function_liard_csm \
  run signoff/liard_csm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_liard_csm

# ----------------------------------------------------------------------------
# Flow slice: partition through global placement, top synthesis
# ----------------------------------------------------------------------------
step flow_csm_band make flow-ci
step synth_liard_csm synth_top

# ----------------------------------------------------------------------------
# Early sign-off on what was placed or synthesized
# ----------------------------------------------------------------------------
step early_csm_band signoff_step build/ci/early_csm_band \
  run signoff/csm_band.toml --early build/csm_band/5_1_gplace.odb --out build/signoff/ci_early_csm_band
step early_liard_csm signoff_step build/ci/early_liard_csm \
  run signoff/liard_csm.toml --early build/ci/liard_csm/1_synth.v --out build/signoff/ci_early_liard_csm

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
step floorplan_check scripts/check_floorplan.sh csm_band build/csm_band/5_1_gplace.odb
step floorplan_check_fails_on_fault scripts/check_floorplan.sh --self-test csm_band build/csm_band/5_1_gplace.odb

# ----------------------------------------------------------------------------
# Project checks, each seen to fail on its planted fault
# ----------------------------------------------------------------------------
# The channel and flat-timing checks need the placed top, which CI does
# not build; they run in make signoff.
step clock_interfaces_self_test python3 scripts/clock_interfaces.py --self-test
step current_density_self_test python3 scripts/current_density.py --self-test
step rc_correlation_self_test scripts/rc_correlation.sh --self-test
step fit_layer_rc_self_test python3 scripts/fit_layer_rc.py --self-test
step wns_drift_self_test python3 scripts/wns_drift.py --self-test
step strict_antenna_self_test scripts/strict_antenna.sh --self-test

# ----------------------------------------------------------------------------
# Lint and unit benches
# ----------------------------------------------------------------------------
step lint scripts/lint.sh
step unit_benches scripts/unit_tests.sh

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
