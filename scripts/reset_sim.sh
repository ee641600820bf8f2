#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh
# Four-state reset simulation of a netlist in Icarus
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
level=${1:?usage: scripts/reset_sim.sh [--self-test] csm_band|liard_csm NETLIST [PARTITION_NETLIST]}
netlist=$(realpath "${2:?netlist missing}")
case $level in
  csm_band)
    netlists=("$netlist")
    clocks=(--clock clk_core=clock_core)
    resets=(--reset rst_n)
    control='cfg_ack|burst_open|burst_close|rpt_valid'
    ;;
  liard_csm)
    # The top reads the partition's netlist too, so that its resets run
    # through all four partitions.
    partition=$(realpath "${3:-$root/build/csm_band/final.v}")
    netlists=("$netlist" "$partition")
    clocks=(--clock clk_core=clock_core --clock pclk=clock_apb)
    resets=(--reset rst_core_n --reset presetn)
    control='apb_pready|apb_pslverr|irq|gain[0-3]_valid|gain[0-3]_word'
    ;;
  *)
    echo "reset_sim: unknown level $level"
    exit 1
    ;;
esac

out=${RESET_SIM_OUT:-$root/build/$level/reset_sim}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out/sim.log" "$out/reset_sim.vvp" "$out/reset_sim_dut.svh"

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A copy of the level's netlist in which one control output's register has
# no reset and holds its value must fail on that output.
if [ "$self_test" -eq 1 ]; then
  planted=$out/self_test
  mkdir -p "$planted"
  python3 "$root/scripts/netlist_bench.py" reset --top "$level" --liberty "$liberty" --macros "$sram" \
    --out "$planted" "${clocks[@]}" "${resets[@]}" --control "$control" \
    --plant "$planted/planted.v" "${netlists[@]}" | tee "$planted/plant.log"
  port=$(sed -n 's/^plant: \([a-z0-9_]*\) register .*/\1/p' "$planted/plant.log")
  status=0
  RESET_SIM_OUT=$planted "$0" "$level" "$planted/planted.v" "${netlists[@]:1}" > "$planted/run.log" 2>&1 || status=$?
  grep -E "^control|^RESET|^reset_sim|^  $port" "$planted/run.log" | grep -v ' known: ' || true
  if [ "$status" -ne 0 ] && [ -n "$port" ] && grep -q "^control $port  *unknown" "$planted/run.log"; then
    echo "reset_sim: self-test PASS, $level: $port found unknown"
    exit 0
  fi
  echo "reset_sim: self-test FAIL, $level: the planted fault was not found"
  exit 1
fi

# ----------------------------------------------------------------------------
# Bench sources
# ----------------------------------------------------------------------------
# Four-state models written from the Liberty functions: a flop with an
# unknown clock, clear or next state goes unknown. The SRAMs use the kit's
# functional model, whose outputs stay unknown until a read.
python3 "$root/scripts/netlist_bench.py" reset --top "$level" --liberty "$liberty" --macros "$sram" \
  --out "$out" "${clocks[@]}" "${resets[@]}" --control "$control" "${netlists[@]}"
python3 "$root/scripts/cell_models.py" --liberty "$liberty" --style four \
  --output "$out/cells.v" "${netlists[@]}"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL -I"$out" -s reset_sim_tb -o "$out/reset_sim.vvp" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -y "$sram" \
  "$out/cells.v" "${netlists[@]}" "$root/tb/reset/reset_sim_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "reset_sim: FAIL, bench did not build"; exit 1; }

vvp -n "$out/reset_sim.vvp" > "$out/sim.log" 2>&1 || true
grep -v ' known: ' "$out/sim.log" || true

if ! grep -q '^RESET SIM PASS' "$out/sim.log"; then
  echo "reset_sim: FAIL, $level"
  exit 1
fi
echo "reset_sim: PASS, $level"
