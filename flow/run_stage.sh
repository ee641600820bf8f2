#!/usr/bin/env bash
# ============================================================================
# run_stage.sh
# Runs one flow stage when its inputs' content changed
# ============================================================================
set -euo pipefail

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/$level"
kit="$root/build/kit"
threads=${THREADS:-8}
mkdir -p "$out/logs" "$out/reports"
cd "$root"

# ----------------------------------------------------------------------------
# Stage order and checkpoints
# ----------------------------------------------------------------------------
case $stage in
  synth)     previous="";        output=1_synth.v ;;
  floorplan) previous=synth;     output=2_floorplan.odb ;;
  scan)      previous=floorplan; output=3_scan.odb ;;
  pdn)       previous=scan;      output=4_pdn.odb ;;
  gplace)    previous=pdn;       output=5_1_gplace.odb ;;
  place)     previous=gplace;    output=5_place.odb ;;
  cts)       previous=place;     output=6_cts.odb ;;
  grt)       previous=cts;       output=7_1_grt.odb ;;
  route)     previous=grt;       output=7_route.odb ;;
  eco)       previous=route;     output=7_2_eco.odb ;;
  hold)      previous=eco;       output=7_3_hold.odb ;;
  setup_eco) previous=hold;      output=7_4_setup_eco.odb ;;
  finish)    previous=setup_eco; output=final.gds ;;
  abstract)  previous=${ABSTRACT_SOURCE:-finish}; output=abstract/${level}_fast.lib ;;
  *) echo "run_stage: unknown stage $stage" >&2; exit 2 ;;
esac

hardened=""
if [ "$level" = csm_band ]; then
  design_json="$root/designs/csm_band.json"
else
  design_json="$root/design.json"
  hardened="csm_band"
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A stage depends on its own scripts, the kit, the previous stage's result
# and, from the floorplan on, the constraints. Synthesis also reads the RTL,
# and the top every stage of the hardened partition's abstract.
inputs=("$kit/kit.tcl")
if [ "$stage" = synth ]; then
  inputs+=("$root/flow/synth.tcl" "$root/flow/async_load_map.v" "$design_json")
  while read -r file; do
    inputs+=("$root/$file")
  done < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
else
  inputs+=("$root/flow/$stage.tcl" "$root/flow/setup.tcl" "$root/flow/settings.tcl" "$root/flow/layer_rc.tcl")
  case $stage in
    cts|route)     inputs+=("$root/flow/clock_report.tcl") ;;
    eco)           inputs+=("$root/flow/clock_report.tcl" "$root/flow/reroute.tcl") ;;
    grt)           inputs+=("$root/flow/rc_estimate.tcl" "$root/flow/rc_estimate_values.tcl") ;;
    hold)          inputs+=("$root/flow/clock_report.tcl" "$root/flow/reroute.tcl" "$root/flow/extract_corners.tcl") ;;
    setup_eco)     inputs+=("$root/flow/setup_round.tcl" "$root/flow/clock_report.tcl" "$root/flow/reroute.tcl" "$root/flow/extract_corners.tcl") ;;
    finish)        inputs+=("$root/flow/reroute.tcl") ;;
  esac
  for file in "$root/flow/${level}_$stage.tcl" "$root/flow/${level}_${stage}"_*.py "$root"/constraints/${level}_*.sdc; do
    if [ -e "$file" ]; then
      inputs+=("$file")
    fi
  done
  if [ "$stage" = gplace ]; then
    inputs+=("$root/flow/scan_stitch.tcl")
  fi
  inputs+=("$out/$previous.hash")
fi
# Synthesis reads a hardened partition as a black box, so only the later
# stages depend on its abstract.
if [ "$stage" != synth ]; then
  for block in $hardened; do
    inputs+=("$root/build/$block/abstract.hash")
  done
fi

# The kit file names the checkout's folder; hash the content without it, so
# that a build folder serves any checkout of the same commit.
hash=$(cat "${inputs[@]}" | sed "s|$root|<root>|g" | sha256sum | cut -d' ' -f1)
# A stage whose result was made from inputs of the same content, before
# its input list was narrowed, is only marked up to date.
if [ -n "${RUN_STAGE_MARK_ONLY:-}" ] && [ -e "$out/$output" ]; then
  echo "$hash" > "$out/$stage.hash"
  echo "run_stage: $level $stage marked up to date"
  exit 0
fi
if [ -f "$out/$stage.hash" ] && [ "$(cat "$out/$stage.hash")" = "$hash" ] && [ -e "$out/$output" ]; then
  echo "run_stage: $level $stage is up to date"
  exit 0
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
rm -f "$out/$stage.hash"
export LEVEL=$level OUT_DIR=$out KIT_DIR=$kit THREADS=$threads DESIGN_JSON=$design_json HARDENED=$hardened
export ABSTRACT_SOURCE=${ABSTRACT_SOURCE:-finish}
log="$out/logs/$stage.log"
echo "run_stage: $level $stage ($threads threads), log $log"
start=$(date +%s)
status=0
if [ "$stage" = synth ]; then
  yosys -c "$root/flow/synth.tcl" > "$log" 2>&1 || status=$?
elif [ "$stage" = abstract ]; then
  for corner in slow typ fast; do
    log="$out/logs/abstract_$corner.log"
    CORNER=$corner openroad -no_init -no_splash -exit "$root/flow/abstract.tcl" > "$log" 2>&1 || status=$?
    [ $status -eq 0 ] || break
  done
else
  openroad -no_init -no_splash -exit "$root/flow/$stage.tcl" > "$log" 2>&1 || status=$?
fi

# A level's own script for a stage, hashed with the stage above, runs after
# it in a session of its own; the floorplan and grid stages source theirs.
hook="$root/flow/${level}_$stage.tcl"
if [ $status -eq 0 ] && [ -e "$hook" ] && [ "$stage" != floorplan ] && [ "$stage" != pdn ]; then
  log="$out/logs/${stage}_$level.log"
  openroad -no_init -no_splash -exit "$hook" > "$log" 2>&1 || status=$?
fi

if [ $status -ne 0 ]; then
  tail -n 20 "$log" >&2
  echo "run_stage: $level $stage failed" >&2
  exit 1
fi
echo "run_stage: $level $stage done in $(( $(date +%s) - start )) s"
echo "$hash" > "$out/$stage.hash"
