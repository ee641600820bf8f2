#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py
# Module-level equivalence proofs of surviving mutants
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile

PASS, FAIL, CANNOT = 0, 1, 2
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"
INDUCTION_STEPS = 8
BASE_STEPS = INDUCTION_STEPS + 1
TIME_LIMIT_S = 3600

# Each mutant as sign-off's mutants.csv describes it, written as an edit of
# one RTL line. 'free' names registers that the mutant legitimately makes
# differ inside the module; they are left unmatched, so the proof holds
# only the module's outputs and every other signal equal. 'cut' names SRAM
# wrappers whose read data become free inputs, shared by both copies, as
# sign-off's own proof cuts instances out.
SURVIVORS = [
    {"name": "band-10",
     "says": "rtl/input_power.sv:84: u_input_power.square_tag[0] stuck at 1 in 'square_tag[0] & square_tag[1]'",
     "module": "input_power",
     "files": ["rtl/csm_pkg.sv", "rtl/csm_pfloat_convert.sv", "rtl/csm_clock_gate.sv", "rtl/input_power.sv"],
     "edit": ("rtl/input_power.sv", 84, "square_tag[0] & square_tag[1]", "1'b1 & square_tag[1]"),
     "free": [], "cut": {}},
    # Bit 20 of the row-11 partial product is always 0, so inverting the
    # constant there adds 2^20 to every square.
    {"name": "band-17",
     "says": "rtl/history_ctrl.sv:46: bit 20 of a constant inverted in 'total = total' (square_value, $add pin B)",
     "module": "history_ctrl",
     "files": ["rtl/csm_pkg.sv", "rtl/csm_clock_gate.sv", "rtl/csm_sram_64x64.sv", "rtl/history_ctrl.sv"],
     "edit": ("rtl/history_ctrl.sv", 47, "+ ((24'(magnitude[row]) << (2 * row))",
              "+ (((24'(magnitude[row]) << (2 * row)) | (row == 11 ? 24'h100000 : 24'h0))"),
     "free": ["square_value", "energy_delta"],
     "cut": {"csm_sram_64x64": "read_data"}},
]

# A mutant that sign-off's bench catches, which the proof must refuse.
PLANTED = {"name": "planted",
           "says": "rtl/input_power.sv:84: square_tag[1] stuck at 1 in 'square_tag[0] & square_tag[1]' (caught by the bench)",
           "module": "input_power",
           "files": ["rtl/csm_pkg.sv", "rtl/csm_pfloat_convert.sv", "rtl/csm_clock_gate.sv", "rtl/input_power.sv"],
           "edit": ("rtl/input_power.sv", 84, "square_tag[0] & square_tag[1]", "square_tag[0] & 1'b1"),
           "free": []}


class CannotRun(Exception):
    pass


def yosys(script, folder, log_name):
    path = os.path.join(folder, log_name + ".ys")
    open(path, "w").write(script)
    log = os.path.join(folder, log_name + ".log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, path], cwd=folder, capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        raise CannotRun("no yosys")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{log_name} ran over {TIME_LIMIT_S} s")
    return result.returncode, open(log).read() if os.path.exists(log) else result.stderr


def edited_copy(entry, folder):
    relative, line, old, new = entry["edit"]
    lines = open(os.path.join(ROOT, relative)).read().split("\n")
    if old not in lines[line - 1]:
        raise CannotRun(f"{relative}:{line} does not hold '{old}'")
    lines[line - 1] = lines[line - 1].replace(old, new, 1)
    path = os.path.join(folder, "gate_" + os.path.basename(relative))
    open(path, "w").write("\n".join(lines))
    return path


def slang(entry, files):
    blackboxes = " --empty-blackboxes" if entry.get("cut") else ""
    return f"read_slang --top {entry['module']}{blackboxes} {' '.join(files)}"


def cut_stub(name, folder):
    """The wrapper's header alone, which slang then takes as a black box."""
    text = open(os.path.join(ROOT, "rtl", name + ".sv")).read()
    start = text.find(f"module {name}")
    end = text.find(");", start)
    if start < 0 or end < 0:
        raise CannotRun(f"no module header in rtl/{name}.sv")
    path = os.path.join(folder, name + ".sv")
    open(path, "w").write(text[start:end + 2] + "\nendmodule\n")
    return path


def read_side(entry, files, json_path):
    commands = [f"read_verilog {os.path.join(ROOT, GATE_MODEL)}", slang(entry, files),
                f"hierarchy -top {entry['module']}", "proc", "flatten"]
    for name, port in entry.get("cut", {}).items():
        commands += [f"expose -cut {entry['module']}/t:{name} %x:+[{port}] {entry['module']}/t:{name} %d",
                     f"delete {entry['module']}/t:{name}"]
    return "\n".join(commands + ["opt_clean", f"hierarchy -top {entry['module']}", f"write_json {json_path}"])


ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def gates_to_enables(path, module):
    """Registers behind a clock gate get the gate's enable and the free clock.

    The gate model is a latch open while CLK is low and an AND of CLK with
    the latch. At a rising CLK edge the gated clock rises exactly when the
    latch holds 1, which is GATE | SCE of the cycle before the edge: the
    enable of a register on CLK. Every time step of the proofs is then one
    clock cycle."""
    design = json.load(open(path))
    design["modules"] = {module: design["modules"][module]}
    cells = design["modules"][module]["cells"]
    latches = {}
    for cell in cells.values():
        if cell["type"] == "$dlatch":
            if int(cell["parameters"]["EN_POLARITY"], 2) != 0:
                raise CannotRun(f"{module}: a latch open while its enable is high")
            latches[cell["connections"]["Q"][0]] = (cell["connections"]["EN"][0], cell["connections"]["D"][0])
    gated = {}
    for cell in cells.values():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        a, b = cell["connections"]["A"][0], cell["connections"]["B"][0]
        for clock, latch in ((a, b), (b, a)):
            if latch in latches and latches[latch][0] == clock:
                gated[cell["connections"]["Y"][0]] = (clock, latches[latch][1])
    moved = 0
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock not in gated:
            continue
        if cell["type"] not in ENABLE_TYPES:
            raise CannotRun(f"{module}: {cell['type']} {name} behind a clock gate")
        if gated[clock][0] in gated:
            raise CannotRun(f"{module}: a clock gate behind a clock gate")
        cell["type"] = ENABLE_TYPES[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [gated[clock][0]]
        cell["connections"]["EN"] = [gated[clock][1]]
        moved += 1
    if latches and not moved:
        raise CannotRun(f"{module}: clock gates found but no register behind them")
    json.dump(design, open(path, "w"))
    return moved


def prove(entry, folder):
    """Whether the induction step and the base case hold, and what stayed unproven."""
    side_folder = os.path.join(folder, entry["name"])
    os.makedirs(side_folder, exist_ok=True)
    gold_files = [os.path.join(ROOT, name) for name in entry["files"]]
    gate_path = edited_copy(entry, side_folder)
    gate_files = [gate_path if os.path.basename(name) == os.path.basename(entry["edit"][0]) else name
                  for name in gold_files]
    for name in entry.get("cut", {}):
        stub = cut_stub(name, side_folder)
        gold_files = [stub if os.path.basename(path) == name + ".sv" else path for path in gold_files]
        gate_files = [stub if os.path.basename(path) == name + ".sv" else path for path in gate_files]

    # both copies elaborated, SRAMs cut, clock gates made enables
    for side, files in (("gold", gold_files), ("gate", gate_files)):
        json_path = os.path.join(side_folder, side + ".json")
        code, log = yosys(read_side(entry, files, json_path), side_folder, "read_" + side)
        if code != 0 or not os.path.exists(json_path):
            raise CannotRun(f"{entry['name']}: the {side} copy did not elaborate, see {side_folder}/read_{side}.log")
        gates_to_enables(json_path, entry["module"])

    blacklist = os.path.join(side_folder, "free.txt")
    open(blacklist, "w").write("".join(f"{name}\n" for name in entry["free"]))
    load = "\n".join([f"read_json {os.path.join(side_folder, 'gold.json')}", f"rename {entry['module']} gold",
                      f"read_json {os.path.join(side_folder, 'gate.json')}", f"rename {entry['module']} gate",
                      "setattr -mod -unset top", "async2sync", "opt_clean"])

    # induction step: every matched signal equal in the steps before
    code, log = yosys("\n".join([load, f"equiv_make -blacklist {blacklist} gold gate equiv", "hierarchy -top equiv",
                                 "equiv_struct", "equiv_simple -seq 2", f"equiv_induct -seq {INDUCTION_STEPS}",
                                 "equiv_status -assert"]), side_folder, "induction")
    step = code == 0 and "ERROR" not in log
    unproven = [line.strip() for line in log.splitlines() if line.strip().startswith("Unproven $equiv")]

    # base case: every matched signal equal in the first steps from a
    # start of zeros, so that the induction's assumption holds once
    code, log = yosys("\n".join([load, f"equiv_make -blacklist {blacklist} gold gate equiv", "hierarchy -top equiv",
                                 "equiv_miter -assert miter equiv", "hierarchy -top miter",
                                 f"sat -verify -prove-asserts -set-init-zero -seq {BASE_STEPS} miter"]),
                      side_folder, "base")
    base = code == 0 and "SAT proof finished - no model found: SUCCESS" in log
    if not base and "SAT proof finished - model found: FAIL" not in log:
        raise CannotRun(f"{entry['name']}: base case did not run, see {side_folder}/base.log")
    return step, base, unproven


def report(entry, folder):
    step, base, unproven = prove(entry, folder)
    verdict = "EQUIVALENT" if step and base else "NOT PROVED"
    print(f"{entry['name']:9} {verdict:11} induction {'proved' if step else 'failed'}, "
          f"base case {BASE_STEPS} steps {'passed' if base else 'failed'}: {entry['says']}")
    for line in unproven[:5]:
        print(f"          {line}")
    return step and base


def main():
    parser = argparse.ArgumentParser(description="Module-level equivalence proofs of surviving mutants")
    parser.add_argument("--self-test", action="store_true", help="the planted mutant must not be proved")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "mutant_proofs"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    folder = tempfile.mkdtemp(prefix="proofs.", dir=arguments.out)
    print(f"mutant_proofs: module-level proofs, induction over {INDUCTION_STEPS} steps, logs in {folder}")
    try:
        if arguments.self_test:
            proved = report(PLANTED, folder)
            print(f"mutant_proofs: self-test {'FAIL, the planted mutant was proved' if proved else 'PASS'}")
            return FAIL if proved else PASS
        results = [report(entry, folder) for entry in SURVIVORS]
    except CannotRun as error:
        print(f"mutant_proofs: CANNOT RUN: {error}")
        return CANNOT
    print(f"mutant_proofs: {sum(results)} of {len(results)} proved equivalent")
    print(f"mutant_proofs: {'PASS' if all(results) else 'FAIL'}")
    return PASS if all(results) else FAIL


if __name__ == "__main__":
    sys.exit(main())
