#!/usr/bin/env python3
# ============================================================================
# clock_interfaces.py
# Partition clock arrival against the top's registers
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

PASS, FAIL, CANNOT = 0, 1, 2


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The top's clock report (report_macro_clocks in flow/clock_report.tcl)
# gives the registers' mean arrival per corner and one row per macro clock
# pin; the partition's abstract gives its own registers' mean arrival from
# its clock pin, one file per corner.
def read_top_report(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    means = {}
    pins = {}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "registers":
                section = "registers"
                continue
            if fields[0] == "pin":
                section = "pins"
                continue
            if section == "registers" and len(fields) == 5:
                means[fields[1]] = float(fields[3])
            elif section == "pins" and len(fields) == 5:
                pins.setdefault(fields[0], {})[fields[1]] = float(fields[2])
            elif section == "pins" and len(fields) == 3 and fields[2] == "untimed":
                raise CannotRun(f"{path}:{number}: {fields[0]} is untimed")
            else:
                raise CannotRun(f"{path}:{number}: unread line: {line.rstrip()}")
    if not means:
        raise CannotRun(f"{path} has no register arrivals")
    return means, pins


def read_latency(folder, partition, corner):
    path = os.path.join(folder, f"{partition}_clock_{corner}.txt")
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        fields = handle.read().split()
    if len(fields) != 2 or fields[0] != corner:
        raise CannotRun(f"{path}: unread contents")
    value = float(fields[1])
    if value <= 0.0:
        raise CannotRun(f"{path}: latency {value} ns is from a view without a clock tree")
    return value


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge(top_report, abstract_folder, partition, limit):
    means, pins = read_top_report(top_report)
    partition_pins = {name: corners for name, corners in pins.items()
                      if re.match(r"^u_band[0-9]+/clk_core$", name)}
    if not partition_pins:
        raise CannotRun(f"{top_report} names no partition clock pin")
    failed = 0
    print(f"{'pin':<20} {'corner':<6} {'pin_ns':>8} {'inside_ns':>10} {'registers_ns':>13} "
          f"{'top_mean_ns':>12} {'offset_ns':>10}")
    for name in sorted(partition_pins):
        for corner, arrival in sorted(partition_pins[name].items()):
            if corner not in means:
                raise CannotRun(f"{top_report} has no register mean at {corner}")
            inside = read_latency(abstract_folder, partition, corner)
            registers = arrival + inside
            offset = registers - means[corner]
            verdict = "FAIL" if abs(offset) > limit else "PASS"
            failed += verdict == "FAIL"
            print(f"{name:<20} {corner:<6} {arrival:8.3f} {inside:10.3f} {registers:13.3f} "
                  f"{means[corner]:12.3f} {offset:10.3f}  {verdict}")
    print(f"limit {limit:.2f} ns on the offset of a partition's registers from the top's mean")
    return FAIL if failed else PASS


def self_test(limit):
    good_report = """registers                                    corner  earliest      mean    latest
clk_core                                     slow       1.600     1.900     2.100

pin                                          corner   arrival      mean      lead
u_band0/clk_core                             slow       0.100     1.900     1.800
"""
    with tempfile.TemporaryDirectory() as folder:
        report = os.path.join(folder, "top.sram")
        with open(os.path.join(folder, "csm_band_clock_slow.txt"), "w") as handle:
            handle.write("slow 1.800\n")
        with open(report, "w") as handle:
            handle.write(good_report)
        results = [judge(report, folder, "csm_band", limit) == PASS]
        with open(report, "w") as handle:
            handle.write(good_report.replace("0.100     1.900     1.800", "0.900     1.900     1.000"))
        results.append(judge(report, folder, "csm_band", limit) == FAIL)
        with open(report, "w") as handle:
            handle.write(good_report + "garbage line\n")
        try:
            judge(report, folder, "csm_band", limit)
            results.append(False)
        except CannotRun:
            results.append(True)
    print("self-test:", "PASS" if all(results) else f"FAIL {results}")
    return PASS if all(results) else FAIL


def main():
    parser = argparse.ArgumentParser(description="Partition clock arrival against the top's registers")
    parser.add_argument("--top-report", default="build/liard_csm/reports/7_4_setup_eco.sram")
    parser.add_argument("--abstract", default="build/csm_band/abstract")
    parser.add_argument("--partition", default="csm_band")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return self_test(arguments.limit)
        status = judge(arguments.top_report, arguments.abstract, arguments.partition, arguments.limit)
    except (CannotRun, ValueError) as error:
        print(f"CANNOT RUN: {error}")
        return CANNOT
    print("PASS" if status == PASS else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
