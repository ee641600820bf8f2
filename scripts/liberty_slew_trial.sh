#!/usr/bin/env bash
# ============================================================================
# liberty_slew_trial.sh
# Top view written at the hand-off SDC's port slews
# ============================================================================
# A trial, not part of the flow: the level's slow view is written again in
# OpenSTA from the hand-off netlist, SPEF and SDC, with each input's slew
# from the SDC's driving cell set as its input transition, and timed as
# make handoff-check times the views. It reads build/handoff and
# build/handoff_check, so make handoff-check runs first.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-liard_csm}
corner=slow
handoff="$root/build/handoff"
levels="$root/build/handoff_check/levels"
out="$root/build/liberty_slew_trial"
mkdir -p "$out"
for file in "$handoff/$level/$level.v" "$handoff/$level/${level}_$corner.spef" "$handoff/$level/${level}_func_$corner.sdc" \
            "$levels/${level}_${corner}_flat.txt" "$levels/${level}_${corner}_model.txt" "$root/build/kit/kit.tcl"; do
  [ -s "$file" ] || { echo "liberty_slew_trial: no $file"; exit 2; }
done

# Port slews under the hand-off SDC's driving cells
cat > "$out/session.tcl" <<'TCL'
source $::env(KIT_DIR)/kit.tcl
foreach lib $::kit(lib_slow) { read_liberty $lib }
if {$::env(LEVEL) eq "liard_csm"} {
  read_liberty $::env(HANDOFF_DIR)/csm_band/csm_band_slow.lib
}
read_verilog $::env(HANDOFF_DIR)/$::env(LEVEL)/$::env(LEVEL).v
link_design $::env(LEVEL)
read_spef $::env(HANDOFF_DIR)/$::env(LEVEL)/$::env(LEVEL)_slow.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(STEP) eq "measure"} {
  set handle [open $::env(SLEWS) w]
  foreach port [all_inputs] {
    puts $handle "[get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
  }
  close $handle
} else {
  set handle [open $::env(SLEWS)]
  while {[gets $handle line] >= 0} {
    lassign $line port rise fall
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
  }
  close $handle
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  write_timing_model -library_name $::env(LEVEL)_slow -cell_name $::env(LEVEL) $::env(MODEL)
}
TCL

sdc="$handoff/$level/${level}_func_$corner.sdc"
grep -v "set_driving_cell" "$sdc" > "$out/no_drivers.sdc"
common=(LEVEL=$level KIT_DIR="$root/build/kit" HANDOFF_DIR="$handoff" SLEWS="$out/slews.txt")
env "${common[@]}" STEP=measure SDC="$sdc" sta -no_init -no_splash -exit "$out/session.tcl" > "$out/measure.log" 2>&1 || exit 2
env "${common[@]}" STEP=write SDC="$out/no_drivers.sdc" MODEL="$out/view.lib" \
  sta -no_init -no_splash -exit "$out/session.tcl" > "$out/write.log" 2>&1 || exit 2
[ -s "$out/view.lib" ] || { echo "liberty_slew_trial: no view written"; exit 2; }

# Timed as the hand-off check times the views
python3 "$root/scripts/handoff_model.py" --lib "$out/view.lib" --level $level \
  --out-lib "$out/model.lib" --out-wrapper "$out/wrapper.v" > /dev/null || exit 2
LEVEL=$level CORNER=$corner VIEW=model SDC="$sdc" REPORT="$out/model.txt" HANDOFF_DIR="$handoff" \
  KIT_DIR="$root/build/kit" MODEL_LIB="$out/model.lib" WRAPPER="$out/wrapper.v" \
  sta -no_init -no_splash -threads 1 -exit "$root/scripts/handoff_timing.tcl" > "$out/model.log" 2>&1 || exit 2

for view in "$levels/${level}_${corner}_model.txt" "$out/model.txt"; do
  echo "== $view"
  python3 "$root/scripts/handoff_compare.py" timing --level $level --corner $corner \
    --flat "$levels/${level}_${corner}_flat.txt" --model "$view" --bound 0.030 \
    --asynchronous rst_core_n,presetn | tail -1
done

# Differences over the bound by port group, trial view against flat
python3 - "$out/model.txt" "$levels/${level}_${corner}_flat.txt" <<'PY'
import collections, sys

def slacks(path):
    table = {}
    for line in open(path):
        field = line.split()
        if len(field) == 5 and field[:2] == ["slack", "plain"] and "INF" not in field and "unread" not in field:
            table[field[2]] = (float(field[3]), float(field[4]))
    return table

model, flat = slacks(sys.argv[1]), slacks(sys.argv[2])
rows = sorted(((abs(model[p][i] - flat[p][i]), p, check, model[p][i], flat[p][i])
               for p in model if p in flat for i, check in enumerate(("setup", "hold"))), reverse=True)
over = [row for row in rows if row[0] > 0.030]
print(f"{len(over)} of {len(rows)} port checks differ by more than 0.030 ns")
groups = collections.Counter((row[1].split("[")[0], row[2]) for row in over)
for (group, check), count in groups.most_common():
    print(f"  {group:12s} {check:5s} {count}")
for row in rows[:6]:
    print("  %-16s %-5s model %+.3f flat %+.3f ns" % (row[1], row[2], row[3], row[4]))
PY
