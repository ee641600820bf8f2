#!/usr/bin/env bash
# ============================================================================
# project_checks.sh
# The project's own checks on both finished levels
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
signoff_dir=${SIGNOFF_DIR:-build/signoff}
mkdir -p build/checks

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/checks/$name.log
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL or could not run, last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

# One file per corner from each level's sign-off run; a missing one fails
# the step that reads it.
spef() {
  local level=$1 corner=$2
  ls "$signoff_dir/$level/parasitics/${corner}"*.spef 2>/dev/null | head -n 1
}

# ----------------------------------------------------------------------------
# Floorplan and clocks
# ----------------------------------------------------------------------------
step channels scripts/check_channels.sh build/liard_csm/final.odb build/csm_band/final.odb
step clock_interfaces scripts/clock_interfaces.py --top-report build/liard_csm/reports/7_4_setup_eco.sram \
  --abstract build/csm_band/abstract --partition csm_band

# ----------------------------------------------------------------------------
# Scan flush and four-state reset simulation of the final netlists
# ----------------------------------------------------------------------------
# Sign-off's own netlists, after the tree, repair, ECO and hold stages have
# edited the chain links. Each script is first seen to fail on a planted
# fault in a copy of the same netlist.
gate_sim() {
  local script=$1
  shift
  "$script" --self-test "$@" && "$script" "$@"
}

step scan_flush_csm_band gate_sim scripts/scan_flush.sh csm_band "$signoff_dir/csm_band/layout/final.v"
step reset_sim_csm_band  gate_sim scripts/reset_sim.sh  csm_band "$signoff_dir/csm_band/layout/final.v"
step scan_flush_liard_csm gate_sim scripts/scan_flush.sh liard_csm "$signoff_dir/liard_csm/layout/final.v" \
  "$signoff_dir/csm_band/layout/final.v"
step reset_sim_liard_csm  gate_sim scripts/reset_sim.sh  liard_csm "$signoff_dir/liard_csm/layout/final.v" \
  "$signoff_dir/csm_band/layout/final.v"

# ----------------------------------------------------------------------------
# Flat timing across the levels
# ----------------------------------------------------------------------------
step flat_timing scripts/flat_timing.sh \
  --top-netlist   "$signoff_dir/liard_csm/layout/final.v" \
  --block-netlist "$signoff_dir/csm_band/layout/final.v" \
  --top-spef   "slow=$(spef liard_csm slow)" --top-spef   "fast=$(spef liard_csm fast)" \
  --block-spef "slow=$(spef csm_band slow)"  --block-spef "fast=$(spef csm_band fast)" \
  --sdc func=constraints/liard_csm_func.sdc --sdc shift=constraints/liard_csm_shift.sdc

# ----------------------------------------------------------------------------
# Surviving mutants proved at module level
# ----------------------------------------------------------------------------
step mutant_proofs python3 scripts/mutant_proofs.py

# ----------------------------------------------------------------------------
# Antennas across partition edges, on sign-off's merged GDS
# ----------------------------------------------------------------------------
step strict_antenna scripts/strict_antenna.sh "$signoff_dir/liard_csm/drc/checked.gds" liard_csm

# ----------------------------------------------------------------------------
# Grid current density, RC correlation and WNS drift per level
# ----------------------------------------------------------------------------
for level in csm_band liard_csm; do
  step current_density_$level scripts/current_density.py \
    --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" \
    --odb "$signoff_dir/$level/layout/final.odb" "$signoff_dir/$level"/ir/*.current.csv
  step rc_correlation_$level scripts/rc_correlation.sh $level build/$level/5_place.odb \
    "$signoff_dir/$level/layout/final.def" "$(spef $level typ)"
  step wns_drift_$level scripts/wns_drift.py --reports build/$level/reports \
    --signoff "$signoff_dir/$level/report.json"
done

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
