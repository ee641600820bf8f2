#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py
# Module-level equivalence proofs of surviving mutants
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

PASS, FAIL, CANNOT = 0, 1, 2
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"
INDUCTION_STEPS = 8
BASE_STEPS = INDUCTION_STEPS + 1
INVARIANT_STEPS = 12
TIME_LIMIT_S = 3600

# Each mutant as sign-off's mutants.csv describes it, with the RTL edit
# that makes it. A survivor is proved in one of two ways.
#
# Miter: the gold module against a copy with the 'gate' edits (by default
# the mutant's own), both with the 'both' edits. 'free' names registers
# that the mutant legitimately makes differ, and the wires formed from
# them alone; they are left unmatched, so
# the proof holds the module's outputs and every other signal equal. 'cut'
# names SRAM wrappers whose read data become free inputs shared by both
# copies, as sign-off's own proof cuts instances out.
#
# Lemmas: facts that the miter or the verdict rests on. A 'function'
# lemma compares a function of the RTL with its mutated text for every
# input. An 'invariant' lemma holds a condition in every state reached from
# a start of zeros, by temporal induction, with the 'blackbox' instances'
# outputs free. A 'cone' lemma shows that a signal's fan-in, over any number
# of cycles and through the 'blackbox' instances, holds none of the
# 'apart' registers.
SURVIVORS = [
    {"name": "band-10",
     "says": "rtl/input_power.sv:84: u_input_power.square_tag[0] stuck at 1 in 'square_tag[0] & square_tag[1]'",
     "edit": ("rtl/input_power.sv", 84, "square_tag[0] & square_tag[1]", "1'b1 & square_tag[1]"),
     "miter": {"module": "input_power",
               "files": ["rtl/csm_pkg.sv", "rtl/csm_pfloat_convert.sv", "rtl/csm_clock_gate.sv",
                         "rtl/input_power.sv"],
               "free": [], "cut": {}}},

    # Bit 20 of the row-11 partial product is always 0, so inverting the
    # constant there adds 2^20 to every square, and no square of a magnitude
    # up to 2048 exceeds 2^22 (the function lemma). The squarer's operand is
    # the magnitude of a 12-bit sample, at most 2048 (the invariant), and
    # does not depend on any square (the cone lemma). The miter then takes
    # the square as a free input X held to 2^22, X in the gold copy and
    # X + 2^20 in the gate copy, so X covers every square the module forms.
    {"name": "band-17",
     "says": "rtl/history_ctrl.sv:46: bit 20 of a constant inverted in 'total = total' (square_value, $add pin B)",
     "edit": ("rtl/history_ctrl.sv", 47, "+ ((24'(magnitude[row]) << (2 * row))",
              "+ (((24'(magnitude[row]) << (2 * row)) | (row == 11 ? 24'h100000 : 24'h0))"),
     "lemmas": [{"kind": "function", "file": "rtl/history_ctrl.sv", "function": "square_magnitude",
                 "input": "logic [11:0]",
                 "holds": "({gate}(value) == 23'({gold}(value) + 23'h100000))"
                          " && ((value > 12'd2048) || ({gold}(value) <= 23'h400000))"},
                {"kind": "invariant", "module": "history_ctrl",
                 "files": ["rtl/csm_pkg.sv", "rtl/csm_clock_gate.sv", "rtl/csm_sram_64x64.sv",
                           "rtl/history_ctrl.sv"],
                 "blackbox": ["csm_sram_64x64"],
                 "holds": "step_magnitude <= 12'd2048"},
                {"kind": "cone", "module": "history_ctrl",
                 "files": ["rtl/csm_pkg.sv", "rtl/csm_clock_gate.sv", "rtl/csm_sram_64x64.sv",
                           "rtl/history_ctrl.sv"],
                 "blackbox": ["csm_sram_64x64"],
                 "signal": "step_magnitude", "apart": ["square_value", "energy_delta", "energy"]}],
     "miter": {"module": "history_ctrl",
               "files": ["rtl/csm_pkg.sv", "rtl/csm_clock_gate.sv", "rtl/csm_sram_64x64.sv",
                         "rtl/history_ctrl.sv"],
               "both": [("rtl/history_ctrl.sv", 10, "input  logic [11:0]      decimated_i,",
                         "input  logic [22:0] square_input, input  logic [11:0] decimated_i,")],
               "gold": [("rtl/history_ctrl.sv", 472, "square_magnitude(step_magnitude)",
                         "((square_input > 23'h400000) ? 23'h400000 : square_input)")],
               "gate": [("rtl/history_ctrl.sv", 472, "square_magnitude(step_magnitude)",
                         "23'(((square_input > 23'h400000) ? 23'h400000 : square_input) + 23'h100000)")],
               "free": ["square_value", "energy_delta", "delta_high", "energy_low_sum", "energy_high_sum",
                        "energy_high_carry"],
               "cut": {"csm_sram_64x64": "read_data"}}},

    # The sine table is read at an even index in every reachable state, so
    # the address bit stuck at 0 changes nothing. The transform's phases
    # are even when a derotation's step is even, which the SSS detector
    # holds for every transform_step it gives with mode 0. The transform's
    # lemma takes that as its input condition (the 'both' edit at the job
    # start), and the detector's lemma proves the condition.
    {"name": "band-24",
     "says": "rtl/csm_sss_constants_pkg.sv:11: u_sss_detector.u_transform.table_index[0] stuck at 0 in 'case (q)'",
     "edit": ("rtl/sss_transform.sv", 212, "sine_q14(table_index)", "sine_q14({table_index[7:1], 1'b0})"),
     "lemmas": [{"kind": "invariant", "module": "sss_detector",
                 "files": ["rtl/csm_pkg.sv", "rtl/csm_pss_reference_pkg.sv", "rtl/csm_sss_constants_pkg.sv",
                           "rtl/csm_clock_gate.sv", "rtl/csm_pfloat_convert.sv", "rtl/csm_sram_64x64.sv",
                           "rtl/sss_intake.sv", "rtl/sss_multiplier.sv", "rtl/sss_search.sv",
                           "rtl/sss_transform.sv", "rtl/sss_detector.sv"],
                 "blackbox": ["csm_pfloat_convert", "csm_sram_64x64", "sss_intake", "sss_multiplier",
                              "sss_search", "sss_transform"],
                 "holds": "(transform_mode != 2'd0) || !transform_step[0]"},
                {"kind": "invariant", "module": "sss_transform",
                 "files": ["rtl/csm_pkg.sv", "rtl/csm_sss_constants_pkg.sv", "rtl/sss_transform.sv"],
                 "both": [("rtl/sss_transform.sv", 73, "job_step <= step;",
                           "job_step <= (mode == MODE_DEROTATE) ? {step[3:1], 1'b0} : step;")],
                 "holds": "!phase[0][0] && !phase[1][0] && ((job_mode != MODE_DEROTATE) || !job_step[0])"
                          " && !table_index[0]"}]},
]

# Mutants and lemmas that must not be proved: a mutant that sign-off's
# bench catches, a function lemma with the wrong offset, an output taken as
# apart from the squares that it sums, and two invariants that a sample of
# -2048 and a start with an odd step break.
PLANTED = [
    {"name": "planted",
     "says": "rtl/input_power.sv:84: square_tag[1] stuck at 1 in 'square_tag[0] & square_tag[1]' (caught by the bench)",
     "edit": ("rtl/input_power.sv", 84, "square_tag[0] & square_tag[1]", "square_tag[0] & 1'b1"),
     "miter": SURVIVORS[0]["miter"]},
    {"name": "planted",
     "says": "rtl/history_ctrl.sv:46: the squarer's constant taken as adding 2^21 (wrong offset)",
     "edit": SURVIVORS[1]["edit"],
     "lemmas": [dict(SURVIVORS[1]["lemmas"][0], holds="{gate}(value) == 23'({gold}(value) + 23'h200000)")]},
    {"name": "planted",
     "says": "rtl/history_ctrl.sv: the squarer's operand taken as at most 2047 (a sample of -2048 gives 2048)",
     "edit": SURVIVORS[1]["edit"],
     "lemmas": [dict(SURVIVORS[1]["lemmas"][1], holds="step_magnitude <= 12'd2047")]},
    {"name": "planted",
     "says": "rtl/history_ctrl.sv: the window energy taken as apart from the squares",
     "edit": SURVIVORS[1]["edit"],
     "lemmas": [dict(SURVIVORS[1]["lemmas"][2], signal="window_energy", apart=["square_value"])]},
    {"name": "planted",
     "says": "rtl/sss_transform.sv: job_step[0] taken as 0 in every state (no condition on mode)",
     "edit": SURVIVORS[2]["edit"],
     "lemmas": [dict(SURVIVORS[2]["lemmas"][1], both=[], holds="!job_step[0]")]},
]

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


def edited_files(files, edits, folder, prefix):
    """Copies of the files that the edits touch, each edit on one line."""
    texts = {}
    for relative, line, old, new in edits:
        lines = texts.setdefault(relative, open(os.path.join(ROOT, relative)).read().split("\n"))
        if old not in lines[line - 1]:
            raise CannotRun(f"{relative}:{line} does not hold '{old}'")
        lines[line - 1] = lines[line - 1].replace(old, new, 1)
    paths = []
    for relative in files:
        if relative in texts:
            path = os.path.join(folder, prefix + "_" + os.path.basename(relative))
            open(path, "w").write("\n".join(texts[relative]))
            paths.append(path)
        else:
            paths.append(os.path.join(ROOT, relative))
    return paths


def module_header(name):
    text = open(os.path.join(ROOT, "rtl", name + ".sv")).read()
    start = text.find(f"module {name}")
    end = text.find(");", start)
    if start < 0 or end < 0:
        raise CannotRun(f"no module header in rtl/{name}.sv")
    return text[start:end + 2]


def stub(name, folder):
    """The module's header alone, which slang then takes as a black box."""
    path = os.path.join(folder, name + ".sv")
    open(path, "w").write(module_header(name) + "\nendmodule\n")
    return path


def outputs(name):
    found = [match.group(1) for match in re.finditer(r"^\s*output\b[^,;()]*?(\w+)\s*(?:\[[^\]]*\]\s*)*,?\s*$",
                                                     module_header(name), re.MULTILINE)]
    if not found:
        raise CannotRun(f"no outputs read from the header of rtl/{name}.sv")
    return found


def read_module(module, files, cut, json_path, folder, log_name):
    """Elaborates the module with the cut instances' outputs as free inputs."""
    files = [stub(os.path.basename(path)[:-3], folder) if os.path.basename(path)[:-3] in cut else path
             for path in files]
    blackboxes = " --empty-blackboxes" if cut else ""
    commands = [f"read_verilog {os.path.join(ROOT, GATE_MODEL)}",
                f"read_slang --top {module}{blackboxes} {' '.join(files)}",
                f"hierarchy -top {module}", "proc", "flatten", "memory"]
    for name, ports in cut.items():
        commands += [f"expose -cut {module}/t:{name} %x:+[{','.join(ports)}] {module}/t:{name} %d",
                     f"delete {module}/t:{name}"]
    commands += ["opt_clean", f"hierarchy -top {module}", f"write_json {json_path}"]
    code, log = yosys("\n".join(commands), folder, log_name)
    if code != 0 or not os.path.exists(json_path):
        raise CannotRun(f"{module} did not elaborate, see {folder}/{log_name}.log")
    gates_to_enables(json_path, module)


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


def verdict(log, proved, refuted, failure):
    """True or False by the log's result line; a log with neither cannot be judged."""
    if proved in log:
        return True
    if any(line in log for line in refuted):
        return False
    raise CannotRun(failure)


def prove_function(entry, lemma, folder):
    """The function's text with and without the mutant's edit, for every input."""
    relative = lemma["file"]
    lines = open(os.path.join(ROOT, relative)).read().split("\n")
    starts = [n for n, line in enumerate(lines)
              if "function" in line and re.search(rf"\b{lemma['function']}\s*\(", line)]
    if len(starts) != 1:
        raise CannotRun(f"{relative}: function {lemma['function']} found {len(starts)} times")
    first = starts[0]
    last = next((n for n in range(first, len(lines)) if "endfunction" in lines[n]), None)
    _, line, old, new = entry["edit"]
    if last is None or not first <= line - 1 <= last or old not in lines[line - 1]:
        raise CannotRun(f"{relative}:{line}: the mutant's edit is not inside {lemma['function']}")
    gold = lines[first:last + 1]
    gate = list(gold)
    gate[line - 1 - first] = gate[line - 1 - first].replace(old, new, 1)
    text = ["module lemma (input " + lemma["input"] + " value, output logic holds);"]
    text += [row.replace(lemma["function"], "gold_" + lemma["function"]) for row in gold]
    text += [row.replace(lemma["function"], "gate_" + lemma["function"]) for row in gate]
    text += ["  assign holds = " + lemma["holds"].format(gold="gold_" + lemma["function"],
                                                          gate="gate_" + lemma["function"]) + ";",
             "endmodule"]
    path = os.path.join(folder, "lemma_function.sv")
    open(path, "w").write("\n".join(text) + "\n")
    code, log = yosys("\n".join([f"read_slang --top lemma {path}", "proc", "flatten",
                                 "sat -prove holds 1 lemma"]), folder, "lemma_function")
    return verdict(log, "SAT proof finished - no model found: SUCCESS", ["SAT proof finished - model found: FAIL"],
                   f"{entry['name']}: function lemma did not run, see {folder}/lemma_function.log")


def prove_cone(entry, lemma, folder, index):
    """None of the 'apart' registers lies in the signal's fan-in over any number of cycles."""
    module = lemma["module"]
    boxes = lemma.get("blackbox", [])
    files = [stub(os.path.basename(path)[:-3], folder) if os.path.basename(path)[:-3] in boxes
             else os.path.join(ROOT, path) for path in lemma["files"]]
    commands = [f"read_verilog {os.path.join(ROOT, GATE_MODEL)}",
                f"read_slang --top {module}{' --empty-blackboxes' if boxes else ''} {' '.join(files)}",
                f"hierarchy -top {module}", "proc", "flatten", "memory",
                f"select -assert-count 1 {module}/w:{lemma['signal']}"]
    for name in lemma["apart"]:
        commands += [f"select -assert-count 1 {module}/w:{name}",
                     f"select -assert-none {module}/w:{lemma['signal']} %ci* {module}/w:{name} %i"]
    name = f"lemma_{index}_cone"
    code, log = yosys("\n".join(commands), folder, name)
    if code == 0:
        return True
    if "Assertion failed: selection is not empty" in log:
        return False
    raise CannotRun(f"{entry['name']}: cone lemma on {module} did not run, see {folder}/{name}.log")


def prove_invariant(entry, lemma, folder, index):
    """The condition in every state from a start of zeros, by temporal induction."""
    module = lemma["module"]
    name = f"lemma_{index}_{module}"
    relative = next(path for path in lemma["files"] if os.path.basename(path) == module + ".sv")
    lines = open(os.path.join(ROOT, relative)).read().split("\n")
    last = max(n for n, line in enumerate(lines) if line.strip() == "endmodule")
    edits = list(lemma.get("both", []))
    edits.append((relative, last + 1, "endmodule",
                  f"(* keep *) logic invariant_holds; assign invariant_holds = {lemma['holds']}; endmodule"))
    files = edited_files(lemma["files"], edits, folder, name)
    cut = {box: outputs(box) for box in lemma.get("blackbox", [])}
    json_path = os.path.join(folder, name + ".json")
    read_module(module, files, cut, json_path, folder, "read_" + name)
    code, log = yosys("\n".join([f"read_json {json_path}", "async2sync", "opt_clean",
                                 f"sat -tempinduct -prove invariant_holds 1 -set-init-zero "
                                 f"-maxsteps {INVARIANT_STEPS} {module}"]), folder, name)
    return verdict(log, "Induction step proven: SUCCESS",
                   ["model found for base case: FAIL", "Reached maximum number of time steps"],
                   f"{entry['name']}: invariant lemma on {module} did not run, see {folder}/{name}.log")


def prove_miter(entry, folder):
    """Whether the induction step and the base case hold, and what stayed unproven."""
    miter = entry["miter"]
    module = miter["module"]
    both = miter.get("both", [])
    cut = {name: [port] for name, port in miter.get("cut", {}).items()}
    for side, edits in (("gold", both + miter.get("gold", [])),
                        ("gate", both + miter.get("gate", [entry["edit"]]))):
        files = edited_files(miter["files"], edits, folder, side)
        read_module(module, files, cut, os.path.join(folder, side + ".json"), folder, "read_" + side)

    blacklist = os.path.join(folder, "free.txt")
    open(blacklist, "w").write("".join(f"{name}\n" for name in miter["free"]))
    load = "\n".join([f"read_json {os.path.join(folder, 'gold.json')}", f"rename {module} gold",
                      f"read_json {os.path.join(folder, 'gate.json')}", f"rename {module} gate",
                      "setattr -mod -unset top", "async2sync", "opt_clean"])

    # induction step: every matched signal equal in the steps before
    code, log = yosys("\n".join([load, f"equiv_make -blacklist {blacklist} gold gate equiv", "hierarchy -top equiv",
                                 "equiv_struct", "equiv_simple -seq 2", f"equiv_induct -seq {INDUCTION_STEPS}",
                                 "equiv_status -assert"]), folder, "induction")
    step = code == 0 and "ERROR" not in log
    unproven = [line.strip() for line in log.splitlines() if line.strip().startswith("Unproven $equiv")]

    # base case: every matched signal equal in the first steps from a
    # start of zeros, so that the induction's assumption holds once
    code, log = yosys("\n".join([load, f"equiv_make -blacklist {blacklist} gold gate equiv", "hierarchy -top equiv",
                                 "equiv_miter -assert miter equiv", "hierarchy -top miter",
                                 f"sat -verify -prove-asserts -set-init-zero -seq {BASE_STEPS} miter"]),
                      folder, "base")
    base = code == 0 and "SAT proof finished - no model found: SUCCESS" in log
    if not base and "SAT proof finished - model found: FAIL" not in log:
        raise CannotRun(f"{entry['name']}: base case did not run, see {folder}/base.log")
    return step, base, unproven


def report(entry, folder):
    entry_folder = tempfile.mkdtemp(prefix=entry["name"] + ".", dir=folder)
    proved = True
    for index, lemma in enumerate(entry.get("lemmas", [])):
        if lemma["kind"] == "function":
            holds = prove_function(entry, lemma, entry_folder)
            what = f"function {lemma['function']}: {lemma['holds'].format(gold='gold', gate='gate')}"
        elif lemma["kind"] == "cone":
            holds = prove_cone(entry, lemma, entry_folder, index)
            what = f"fan-in of {lemma['module']}.{lemma['signal']} apart from {', '.join(lemma['apart'])}"
        else:
            holds = prove_invariant(entry, lemma, entry_folder, index)
            what = f"invariant of {lemma['module']}: {lemma['holds']}"
        print(f"          lemma {'holds' if holds else 'FAILS'}, {what}")
        proved = proved and holds
    if "miter" in entry:
        step, base, unproven = prove_miter(entry, entry_folder)
        print(f"          miter of {entry['miter']['module']}: induction {'proved' if step else 'failed'}, "
              f"base case {BASE_STEPS} steps {'passed' if base else 'failed'}")
        for line in unproven[:5]:
            print(f"          {line}")
        proved = proved and step and base
    print(f"{entry['name']:9} {'EQUIVALENT' if proved else 'NOT PROVED'}: {entry['says']}")
    return proved


def main():
    parser = argparse.ArgumentParser(description="Module-level equivalence proofs of surviving mutants")
    parser.add_argument("--self-test", action="store_true", help="no planted mutant or lemma may be proved")
    parser.add_argument("--only", help="one survivor by name")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "mutant_proofs"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    folder = tempfile.mkdtemp(prefix="proofs.", dir=arguments.out)
    print(f"mutant_proofs: module-level proofs, induction over {INDUCTION_STEPS} steps, logs in {folder}")
    try:
        if arguments.self_test:
            proved = [report(entry, folder) for entry in PLANTED]
            print(f"mutant_proofs: self-test {'FAIL, a planted case was proved' if any(proved) else 'PASS'}")
            return FAIL if any(proved) else PASS
        entries = [entry for entry in SURVIVORS if arguments.only in (None, entry["name"])]
        if not entries:
            raise CannotRun(f"no survivor named {arguments.only}")
        results = [report(entry, folder) for entry in entries]
    except CannotRun as error:
        print(f"mutant_proofs: CANNOT RUN: {error}")
        return CANNOT
    print(f"mutant_proofs: {sum(results)} of {len(results)} proved equivalent")
    print(f"mutant_proofs: {'PASS' if all(results) else 'FAIL'}")
    return PASS if all(results) else FAIL


if __name__ == "__main__":
    sys.exit(main())
