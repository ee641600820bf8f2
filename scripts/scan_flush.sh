#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh
# Scan shift simulation through every chain of a netlist
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
level=${1:?usage: scripts/scan_flush.sh [--self-test] csm_band|liard_csm NETLIST [PARTITION_NETLIST]}
netlist=$(realpath "${2:?netlist missing}")
case $level in
  csm_band)
    netlists=("$netlist")
    clocks=(--clock clk_core)
    resets=(--reset rst_n)
    scan_bits=0,1,2,3
    ;;
  liard_csm)
    # The top reads the partition's netlist too, so that its chains run
    # through all four partitions.
    partition=$(realpath "${3:-$root/build/csm_band/final.v}")
    netlists=("$netlist" "$partition")
    clocks=(--clock clk_core --clock pclk)
    resets=(--reset rst_core_n --reset presetn)
    scan_bits=$(seq -s, 0 19)
    ;;
  *)
    echo "scan_flush: unknown level $level"
    exit 1
    ;;
esac

out=${SCAN_FLUSH_OUT:-$root/build/$level/scan_flush}
threads=${THREADS:-2}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -rf "$out/obj" "$out/sim.log" "$out/scan_flush_dut.svh"

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A copy of the level's netlist with one chain cut and one flop of another
# chain unable to shift must fail, with both chains named.
if [ "$self_test" -eq 1 ]; then
  planted=$out/self_test
  mkdir -p "$planted"
  python3 "$root/scripts/netlist_bench.py" scan --top "$level" --liberty "$liberty" --macros "$sram" \
    --out "$planted" "${clocks[@]}" "${resets[@]}" --scan-bits "$scan_bits" \
    --plant "$planted/planted.v" "${netlists[@]}" | tee "$planted/plant.log"
  read -r cut stuck < <(sed -n 's/^plant: chain \([0-9]*\) cut at .*, chain \([0-9]*\) held at .*/\1 \2/p' "$planted/plant.log")
  status=0
  SCAN_FLUSH_OUT=$planted "$0" "$level" "$planted/planted.v" "${netlists[@]:1}" > "$planted/run.log" 2>&1 || status=$?
  grep -E '^chain|^SCAN|^scan_flush' "$planted/run.log" || true
  if [ "$status" -ne 0 ] && grep -q "^chain *$cut: .*BROKEN" "$planted/run.log" \
     && grep -q "^chain $stuck: [0-9]* mismatches" "$planted/run.log"; then
    echo "scan_flush: self-test PASS, $level: chain $cut cut and chain $stuck held were both found"
    exit 0
  fi
  echo "scan_flush: self-test FAIL, $level: the planted faults were not both found"
  exit 1
fi

# ----------------------------------------------------------------------------
# Chains traced from the netlist
# ----------------------------------------------------------------------------
# The trace goes from each scan_in bit through SCD pins, buffers and
# inverters to a scan_out bit. Its exit status is kept, so that intact
# chains are still simulated when one is broken.
trace_status=0
python3 "$root/scripts/netlist_bench.py" scan --top "$level" --liberty "$liberty" --macros "$sram" \
  --out "$out" "${clocks[@]}" "${resets[@]}" --scan-bits "$scan_bits" "${netlists[@]}" \
  | tee "$out/trace.log" || trace_status=$?
if [ ! -f "$out/scan_flush_dut.svh" ]; then
  echo "scan_flush: FAIL, no chain trace"
  exit 1
fi

# ----------------------------------------------------------------------------
# Cell models and simulation
# ----------------------------------------------------------------------------
# Two-state models written from the Liberty functions. The SRAMs use the
# kit's functional model; in shift mode their outputs reach only D pins.
python3 "$root/scripts/cell_models.py" --liberty "$liberty" --style two \
  --output "$out/cells.v" "${netlists[@]}"

verilator --binary --timing --timescale 1ns/1ps -O1 -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  +define+FUNCTIONAL -I"$out" --top-module scan_flush_tb --Mdir "$out/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -y "$sram" \
  "$out/cells.v" "${netlists[@]}" "$root/tb/scan/scan_flush_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "scan_flush: FAIL, bench did not build"; exit 1; }

"$out/obj/Vscan_flush_tb" | tee "$out/sim.log"

if ! grep -q '^SCAN FLUSH PASS' "$out/sim.log"; then
  echo "scan_flush: FAIL, $level"
  exit 1
fi
if [ "$trace_status" -ne 0 ]; then
  echo "scan_flush: FAIL, $level trace"
  exit 1
fi
echo "scan_flush: PASS, $level"
