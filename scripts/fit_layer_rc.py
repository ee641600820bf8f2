#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py
# Layer and wire RC fitted to extraction
# ============================================================================

import argparse
import contextlib
import io
import math
import os
import re
import statistics
import sys
import tempfile

import numpy

PASS, FAIL, CANNOT = 0, 1, 2
TOLERANCE = 0.10
MINIMUM_NETS = 20
MINIMUM_LAYER_SHARE = 0.02
REQUIRED = ["net", "clock", "length_um", "vias", "layers_known", "estimate_ohm", "estimate_ff",
            "extracted_ohm", "extracted_ff"]


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_pairs(path):
    """Rows of rc_correlation.py --pairs, with resistances in ohms and capacitances in fF."""
    if not os.path.isfile(path):
        raise CannotRun(f"no pairs file {path}")
    lines = open(path).read().splitlines()
    if not lines:
        raise CannotRun(f"{path} is empty")
    header = lines[0].split("\t")
    if header[:len(REQUIRED)] != REQUIRED or not all(name.endswith("_um") for name in header[len(REQUIRED):]):
        raise CannotRun(f"{path}: header is not that of rc_correlation.py --pairs")
    layers = [name[:-3] for name in header[len(REQUIRED):]]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            row = {"net": fields[0], "clock": fields[1] == "1", "length": float(fields[2]), "vias": int(fields[3]),
                   "layers_known": fields[4] == "1", "estimate_r": float(fields[5]), "estimate_c": float(fields[6]),
                   "extracted_r": float(fields[7]), "extracted_c": float(fields[8]),
                   "layers": {layer: float(value) for layer, value in zip(layers, fields[9:])}}
        except ValueError:
            raise CannotRun(f"{path}:{number}: unreadable line: {line}")
        if min(row["estimate_r"], row["estimate_c"], row["extracted_r"], row["extracted_c"]) <= 0:
            raise CannotRun(f"{path}:{number}: a resistance or capacitance is not positive")
        rows.append(row)
    if len(rows) < MINIMUM_NETS:
        raise CannotRun(f"{path}: {len(rows)} nets, fewer than the {MINIMUM_NETS} a fit needs")
    return rows, layers


def read_layer_rc(path):
    """The current settings: per layer, per via and the wire RC of signal and clock nets."""
    if not os.path.isfile(path):
        raise CannotRun(f"no layer RC file {path}")
    layers, vias, wires = {}, {}, {}
    for line in open(path):
        layer = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        via = re.match(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        wire = re.match(r"^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        try:
            if layer:
                layers[layer.group(1)] = (float(layer.group(2)), float(layer.group(3)))
            elif via:
                vias[via.group(1)] = float(via.group(2))
            elif wire:
                wires[wire.group(1)] = (float(wire.group(2)), float(wire.group(3)))
            elif line.strip().startswith(("set_layer_rc", "set_wire_rc")):
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}: unreadable line: {line.strip()}")
    if set(wires) != {"signal", "clock"} or not layers:
        raise CannotRun(f"{path}: needs set_layer_rc -layer lines and set_wire_rc -signal and -clock")
    return layers, vias, wires


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------
def best_scale(estimates, extracted):
    """The factor on the estimate that brings the most nets within the tolerance; among
    equal counts, the one nearest the median ratio."""
    ratios = [target / value for value, target in zip(estimates, extracted)]
    events = sorted([(ratio / (1 + TOLERANCE), -1) for ratio in ratios] + [(ratio / (1 - TOLERANCE), 1) for ratio in ratios])
    median = statistics.median(ratios)
    count, best = 0, (-1, 0.0, median)
    for index, (point, kind) in enumerate(events):
        count -= kind
        if kind == -1:
            following = events[index + 1][0] if index + 1 < len(events) else point
            middle = min(max(median, point), following)
            candidate = (count, -abs(middle - median), middle)
            if candidate[:2] > best[:2]:
                best = candidate
    return best[2]


def share_within(estimates, extracted, scale=1.0):
    return sum(abs(scale * value / target - 1) <= TOLERANCE for value, target in zip(estimates, extracted)) / len(estimates)


def routed_share(rows, current, fitted, key, unit):
    """Share of nets within the tolerance when the per-layer values are applied to the
    routed length on each layer: the best that any estimate with the true routes can do."""
    usable = [row for row in rows if row["layers_known"]]
    if not usable:
        return None
    index = 0 if key == "r" else 1
    within = 0
    for row in usable:
        value = sum(length * fitted.get(layer, current.get(layer, (0.0, 0.0))[index])
                    for layer, length in row["layers"].items())
        if key == "r":
            value += row["vias"] * fitted.get("via", 0.0)
        within += abs(value / (row[f"extracted_{key}"] * unit) - 1) <= TOLERANCE
    return within / len(usable)


def fit_layers(rows, layers, current, key, unit):
    """Per-layer values by least squares on relative error, over nets whose layers are
    known. Layers with little wire keep their current value."""
    usable = [row for row in rows if row["layers_known"]]
    if len(usable) < MINIMUM_NETS:
        return {}, f"{len(usable)} nets with known layers; per-layer values kept"
    totals = {layer: sum(row["layers"].get(layer, 0.0) for row in usable) for layer in layers}
    everything = sum(totals.values())
    free = [layer for layer in layers if everything and totals[layer] / everything >= MINIMUM_LAYER_SHARE and layer in current]
    fixed = [layer for layer in layers if layer not in free]
    if not free:
        return {}, "no layer carries enough wire; per-layer values kept"
    index = 0 if key == "r" else 1
    matrix, target = [], []
    # Resistance also takes one mean value per via, since extraction counts every cut.
    for row in usable:
        measured = row[f"extracted_{key}"] * unit
        known = sum(row["layers"].get(layer, 0.0) * current.get(layer, (0.0, 0.0))[index] for layer in fixed)
        columns = [row["layers"].get(layer, 0.0) / measured for layer in free]
        if key == "r":
            columns.append(row["vias"] / measured)
        matrix.append(columns)
        target.append(1.0 - known / measured)
    solution, *_ = numpy.linalg.lstsq(numpy.array(matrix), numpy.array(target), rcond=None)
    fitted, notes = {}, []
    for layer, value in zip(free, solution):
        if value > 0:
            fitted[layer] = float(value)
        else:
            notes.append(layer)
    note = f"{len(usable)} nets; layers under {100 * MINIMUM_LAYER_SHARE:g}% of the wire keep their value"
    if key == "r" and solution[-1] > 0:
        fitted["via"] = float(solution[-1])
        note += f"; mean via {1e3 * solution[-1]:.1f} ohm, given to Via1 to Via4"
    if notes:
        note += f"; no positive fit for {', '.join(notes)}, kept"
    return fitted, note


# ----------------------------------------------------------------------------
# Candidate file
# ----------------------------------------------------------------------------
def candidate(pairs_path, rows, layers, settings):
    current_layers, vias, wires = settings
    lines = []
    summary = []
    scaled = {}
    for group, members in (("signal", [row for row in rows if not row["clock"]]), ("clock", [row for row in rows if row["clock"]])):
        resistance, capacitance = wires[group]
        if len(members) < MINIMUM_NETS:
            scaled[group] = (resistance, capacitance, f"{len(members)} nets, kept")
            continue
        scale_r = best_scale([row["estimate_r"] for row in members], [row["extracted_r"] for row in members])
        scale_c = best_scale([row["estimate_c"] for row in members], [row["extracted_c"] for row in members])
        before_r = share_within([row["estimate_r"] for row in members], [row["extracted_r"] for row in members])
        before_c = share_within([row["estimate_c"] for row in members], [row["extracted_c"] for row in members])
        after_r = share_within([row["estimate_r"] for row in members], [row["extracted_r"] for row in members], scale_r)
        after_c = share_within([row["estimate_c"] for row in members], [row["extracted_c"] for row in members], scale_c)
        scaled[group] = (resistance * scale_r, capacitance * scale_c,
                         f"{len(members)} nets, within 10%: R {100 * before_r:.0f}% to {100 * after_r:.0f}%, "
                         f"C {100 * before_c:.0f}% to {100 * after_c:.0f}%")
        summary.append((group, before_r, after_r, before_c, after_c))

    # Pairs hold ohms and fF; the flow's units are kilo-ohms and pF per um.
    fitted_r, note_r = fit_layers(rows, layers, current_layers, "r", 1e-3)
    fitted_c, note_c = fit_layers(rows, layers, current_layers, "c", 1e-3)
    bound_r = routed_share(rows, current_layers, fitted_r, "r", 1e-3)
    bound_c = routed_share(rows, current_layers, fitted_c, "c", 1e-3)
    if bound_r is not None:
        summary.append(("routed", bound_r, bound_r, bound_c, bound_c))

    lines += ["# " + "=" * 76, "# layer_rc.tcl", "# Layer and via RC for estimates before extraction", "# " + "=" * 76, "",
              f"# Generated by scripts/fit_layer_rc.py from {len(rows)} routed nets of",
              f"# {pairs_path}.",
              f"# Resistance per layer: {note_r}.",
              f"# Capacitance per layer: {note_c}."]
    if bound_r is not None:
        lines.append(f"# Fitted values on the routed lengths: within 10% R {100 * bound_r:.1f}%, C {100 * bound_c:.1f}%.")
    for layer, (resistance, capacitance) in current_layers.items():
        new_r = fitted_r.get(layer, resistance)
        new_c = fitted_c.get(layer, capacitance)
        lines.append(f"set_layer_rc -layer {layer:9} -resistance {new_r:.5E} -capacitance {new_c:.5E}")
    lines.append("")
    lines.append("# Wire RC of the placement estimate, scaled to bring the most nets within 10%.")
    for group in ("signal", "clock"):
        resistance, capacitance, note = scaled[group]
        lines.append(f"# {group}: {note}")
    for group in ("signal", "clock"):
        resistance, capacitance, note = scaled[group]
        lines.append(f"set_wire_rc -{group:6} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    lines.append("")
    for via, resistance in vias.items():
        if via.startswith("Via") and "via" in fitted_r:
            resistance = fitted_r["via"]
        lines.append(f"set_layer_rc -via {via:7} -resistance {resistance:.2E}")
    return "\n".join(lines) + "\n", summary


def run(pairs_path, layer_rc_path, stream):
    rows, layers = read_pairs(pairs_path)
    text, summary = candidate(pairs_path, rows, layers, read_layer_rc(layer_rc_path))
    stream.write(text)
    for group, before_r, after_r, before_c, after_c in summary:
        if group == "routed":
            print(f"fit_layer_rc: fitted values on the routed lengths, within 10%: R {100 * after_r:.1f}%, "
                  f"C {100 * after_c:.1f}%", file=sys.stderr)
            continue
        print(f"fit_layer_rc: {group} nets within 10%: R {100 * before_r:.1f}% to {100 * after_r:.1f}%, "
              f"C {100 * before_c:.1f}% to {100 * after_c:.1f}%", file=sys.stderr)
    return PASS


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Forty nets on Metal2 and Metal3 whose extraction follows known per-layer
# values, estimated 20% low: the fit must recover the values and the scale.
LAYER_RC = """set_layer_rc -layer Metal2 -resistance 2.0E-03 -capacitance 1.6E-04
set_layer_rc -layer Metal3 -resistance 1.5E-03 -capacitance 1.8E-04
set_wire_rc -signal -resistance 2.0E-03 -capacitance 1.7E-04
set_wire_rc -clock  -resistance 2.0E-03 -capacitance 1.7E-04
set_layer_rc -via Via1 -resistance 2.0E-3
"""


def synthetic_pairs(path, broken=""):
    header = REQUIRED + ["Metal2_um", "Metal3_um"]
    lines = ["\t".join(header)]
    for index in range(40):
        metal2, metal3 = 100.0 + 7 * index, 50.0 + 11 * (index % 9)
        ohms = 1e3 * (2.5e-3 * metal2 + 1.2e-3 * metal3)
        femtofarads = 1e3 * (1.9e-4 * metal2 + 1.5e-4 * metal3)
        lines.append("\t".join(["n%d" % index, "0", f"{metal2 + metal3:.3f}", "2", "1", f"{0.8 * ohms:.4f}",
                                f"{0.8 * femtofarads:.4f}", f"{ohms:.4f}", f"{femtofarads:.4f}", f"{metal2:.3f}", f"{metal3:.3f}"]))
    if broken:
        lines.append(broken)
    open(path, "w").write("\n".join(lines) + "\n")


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory(prefix="fit_layer_rc.") as folder:
        pairs, layer_rc = os.path.join(folder, "pairs.tsv"), os.path.join(folder, "layer_rc.tcl")
        open(layer_rc, "w").write(LAYER_RC)

        synthetic_pairs(pairs)
        output = io.StringIO()
        with contextlib.redirect_stderr(io.StringIO()):
            run(pairs, layer_rc, output)
        text = output.getvalue()
        metal2 = re.search(r"-layer Metal2\s+-resistance (\S+) -capacitance (\S+)", text)
        signal = re.search(r"-signal -resistance (\S+) -capacitance (\S+)", text)
        recovered = (metal2 and signal and math.isclose(float(metal2.group(1)), 2.5e-3, rel_tol=0.01)
                     and math.isclose(float(metal2.group(2)), 1.9e-4, rel_tol=0.01)
                     and 0.9 <= float(signal.group(1)) / 2.0e-3 * 0.8 <= 1.1)
        print(f"  known per-layer values and a 20% low estimate: {'recovered' if recovered else 'NOT recovered'}")
        failures += not recovered
        bound = re.search(r"routed lengths: within 10% R (\S+)%, C (\S+)%", text)
        exact = bool(bound) and float(bound.group(1)) == 100.0 and float(bound.group(2)) == 100.0
        print(f"  routed-length share on exact extraction: {bound.group(0) if bound else 'missing'}, "
              f"{'as it should' if exact else 'expected 100% for both'}")
        failures += not exact

        for name, broken in (("unreadable pairs line", "n99\t0\t150\ttwo\t1\t1\t1\t1\t1\t1\t1"),
                             ("zero extracted capacitance", "n99\t0\t150\t2\t1\t200\t20\t250\t0\t100\t50")):
            synthetic_pairs(pairs, broken)
            try:
                with contextlib.redirect_stderr(io.StringIO()):
                    code, text = run(pairs, layer_rc, io.StringIO()), ""
            except CannotRun as error:
                code, text = CANNOT, str(error)
            verdict = "as it should" if code == CANNOT else f"expected exit {CANNOT}"
            print(f"  {name}: exit {code}, {verdict}{': ' + text if text else ''}")
            failures += code != CANNOT
    print(f"fit_layer_rc: self-test {'PASS' if failures == 0 else 'FAIL'}")
    return PASS if failures == 0 else FAIL


def main():
    parser = argparse.ArgumentParser(description="Layer and wire RC fitted to extraction; the candidate goes to stdout")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--pairs", help="per-net pairs written by rc_correlation.py --pairs")
    parser.add_argument("--layer-rc", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                           "flow", "layer_rc.tcl"))
    arguments = parser.parse_args()

    if arguments.self_test:
        print("fit_layer_rc: self-test")
        return self_test()
    if not arguments.pairs:
        print("fit_layer_rc: CANNOT RUN: give --pairs", file=sys.stderr)
        return CANNOT
    try:
        return run(arguments.pairs, arguments.layer_rc, sys.stdout)
    except CannotRun as error:
        print(f"fit_layer_rc: CANNOT RUN: {error}", file=sys.stderr)
        return CANNOT


if __name__ == "__main__":
    sys.exit(main())
