#!/usr/bin/env bash
# ============================================================================
# strict_antenna.sh
# Antenna check that counts diodes only on the net's own gate
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/checks/strict_antenna"
mkdir -p "$out"

# The kit's antenna deck credits a diode that only a higher metal joins,
# which hides nets that cross a hardened block's edge. The deck is rewritten
# at run time so that a net with a diode of over 0.16 um2 counts no area and
# any other net counts all of it.
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
make_deck() {
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
      -e 's/{ var =>/{ "d" => diode, var =>/' \
      -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
      "$deck_dir/antenna.drc" > "$out/strict.drc"
  if [ "$(grep -c '"d" => diode' "$out/strict.drc")" -lt 1 ]; then
    echo "strict_antenna: the kit's deck no longer has the expected text"
    echo "strict_antenna: CANNOT RUN"
    exit 2
  fi
}

# Markers per rule from a KLayout report database, and those whose
# cumulative ratio exceeds the allowance.
allowance=220
count_markers() {
  python3 - "$1" "$allowance" <<'PY'
import re
import sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
allowance = float(sys.argv[2])
counts = {}
over = 0
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    ratios = []
    place = ""
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            place = text
        found = re.match(r"\[#(sum_\w+|m1_ratio)\] float: ([0-9.eE+-]+)", text)
        if found:
            ratios.append(float(found.group(2)))
    worst = max(ratios) if ratios else float("inf")
    if worst > allowance:
        over += 1
    print(f"marker {category} ratio {worst:.1f} at {place}")
for category in sorted(counts):
    print(f"{category} {counts[category]}")
print(f"total {sum(counts.values())}")
print(f"over {over}")
PY
}

run_deck() {
  local gds=$1 top=$2 report=$3
  klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    > "${report%.lyrdb}.log" 2>&1
  if [ ! -s "$report" ]; then
    echo "strict_antenna: no report from $gds, see ${report%.lyrdb}.log"
    echo "strict_antenna: CANNOT RUN"
    exit 2
  fi
}

# ----------------------------------------------------------------------------
# Self-test: one gate on a 100 x 100 um Metal1 plate, no diode
# ----------------------------------------------------------------------------
if [ "${1:-}" = "--self-test" ]; then
  make_deck
  gds="$out/self_test.gds"
  "${PYTHON_EXE:-python3}" - "$gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_test")
def box(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000)))
box(1, 0.0, 0.0, 1.0, 0.5)
box(5, 0.4, -0.3, 0.53, 2.0)
box(5, 0.3, 1.5, 0.63, 1.9)
box(6, 0.38, 1.62, 0.54, 1.78)
box(8, 0.0, 1.4, 100.0, 101.4)
layout.write(sys.argv[1])
PY
  run_deck "$gds" antenna_test "$out/self_test.lyrdb"
  count_markers "$out/self_test.lyrdb" | tee "$out/self_test.txt"
  over=$(awk '$1 == "over" {print $2}' "$out/self_test.txt")
  if [ "${over:-0}" -gt 0 ]; then
    echo "strict_antenna: self-test PASS (the planted antenna is reported)"
    exit 0
  fi
  echo "strict_antenna: self-test FAIL (the planted antenna is not reported)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
if [ $# -ne 2 ]; then
  echo "usage: strict_antenna.sh [--self-test] | GDS TOPCELL" >&2
  exit 2
fi
make_deck
report="$out/$2.lyrdb"
run_deck "$1" "$2" "$report"
count_markers "$report" | tee "$out/$2.txt"
total=$(awk '$1 == "total" {print $2}' "$out/$2.txt")
over=$(awk '$1 == "over" {print $2}' "$out/$2.txt")
if [ -z "$total" ] || [ -z "$over" ]; then
  echo "strict_antenna: report not read"
  exit 2
fi
if [ "$over" -eq 0 ]; then
  echo "strict_antenna: PASS, $total markers, none over a ratio of $allowance"
  exit 0
fi
echo "strict_antenna: FAIL, $over of $total markers over a ratio of $allowance"
exit 1
