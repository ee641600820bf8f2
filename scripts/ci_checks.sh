#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# The project's test command, run by CI on every landing
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/ci

# Three lanes run side by side, each with its share of the cores.
cores=$(nproc)
share=$(( cores / 3 > 2 ? cores / 3 : 2 ))
export THREADS=${THREADS:-$share}
rm -f build/ci/*.status

# A step records its exit status and time; the summary reads them in order.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start
  start=$(date +%s)
  "$@" > "$log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "build/ci/$name.status"
}

report() {
  local name=$1
  local log=build/ci/$name.log
  local status seconds
  echo "== $name"
  if [ ! -f "build/ci/$name.status" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL: the step left no status"
    return
  fi
  read -r status seconds < "build/ci/$name.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($seconds s), last lines of $log:"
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
# Lane 1 and 2: lock, design, bench, coverage, mutants of each level
# ----------------------------------------------------------------------------
function_lane() {
  local level=$1
  step signoff_function_$level signoff_step build/ci/function_$level \
    run signoff/$level.toml -j "$share" --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function_$level
}

# ----------------------------------------------------------------------------
# Lane 3: flow slice, early sign-off, floorplan targets, project checks
# ----------------------------------------------------------------------------
# The channel and flat-timing checks need the placed top, which CI does
# not build; they run in make signoff.
flow_lane() {
  step flow_csm_band make flow-ci
  step synth_liard_csm synth_top

  step early_csm_band signoff_step build/ci/early_csm_band \
    run signoff/csm_band.toml -j "$share" --early build/csm_band/5_1_gplace.odb --out build/signoff/ci_early_csm_band
  step early_liard_csm signoff_step build/ci/early_liard_csm \
    run signoff/liard_csm.toml -j "$share" --early build/ci/liard_csm/1_synth.v --out build/signoff/ci_early_liard_csm

  step floorplan_check scripts/check_floorplan.sh csm_band build/csm_band/5_1_gplace.odb
  step floorplan_check_fails_on_fault scripts/check_floorplan.sh --self-test csm_band build/csm_band/5_1_gplace.odb

  step clock_interfaces_self_test python3 scripts/clock_interfaces.py --self-test
  step current_density_self_test python3 scripts/current_density.py --self-test
  step rc_correlation_self_test scripts/rc_correlation.sh --self-test
  step fit_layer_rc_self_test python3 scripts/fit_layer_rc.py --self-test
  step wns_drift_self_test python3 scripts/wns_drift.py --self-test
  step strict_antenna_self_test scripts/strict_antenna.sh --self-test
  step mutant_proofs_self_test python3 scripts/mutant_proofs.py --self-test
  step mutant_proofs python3 scripts/mutant_proofs.py

  step lint scripts/lint.sh
  step unit_benches scripts/unit_tests.sh
}

function_lane csm_band &
function_lane liard_csm &
flow_lane &
wait

# ----------------------------------------------------------------------------
# Summary in a fixed order
# ----------------------------------------------------------------------------
passed=0
failed=0
failures=()
for name in signoff_function_csm_band signoff_function_liard_csm flow_csm_band synth_liard_csm \
            early_csm_band early_liard_csm floorplan_check floorplan_check_fails_on_fault \
            clock_interfaces_self_test current_density_self_test rc_correlation_self_test \
            fit_layer_rc_self_test wns_drift_self_test strict_antenna_self_test mutant_proofs_self_test mutant_proofs \
            lint unit_benches; do
  report "$name"
done

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
