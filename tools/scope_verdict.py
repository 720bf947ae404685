#!/usr/bin/env python3
"""One verdict line from eqcheck's report of a netlist-to-netlist job"""

import argparse
import json
import re
import sys

# What a pass may assume. Anything else that eqcheck lets off fails the job.
ALLOWED = ("inputs held at constants: ", "boxes, compared at their pins alone: ", "instances dropped: ")


def physical_cells(path, pattern):
    count = 0
    cell = re.compile(r"\s*(%s)\s+\S" % pattern)
    with open(path) as netlist:
        for line in netlist:
            if cell.match(line):
                count += 1
    return count


def problems(report, options):
    found = []
    for design in report["designs"]:
        role = design["role"]
        points = design["compare_points"]
        for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch", "pass_through"):
            if points.get(key):
                found.append(f"{points[key]} {key.replace('_', ' ')} points in the {role}")
        for key, count in points["skipped"].items():
            if count:
                found.append(f"{count} points of the {role} skipped ({key.replace('_', ' ')})")
        if design["free_variables"].get("one_sided"):
            found.append(f"{design['free_variables']['one_sided']} one-sided inputs in the {role}")
    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        found.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} "
                     "points compared")

    registers = report["registers"]
    if any(registers["unpaired"]):
        found.append("registers without a partner: {} and {}".format(*registers["unpaired"]))
    for key in ("renamed_count", "turned_count", "clones"):
        if registers.get(key):
            found.append(f"{registers[key]} registers {key.split('_')[0]}")

    expected = f"inputs held at constants: {options.constants}"
    for assumption in report["assumes"]:
        if not assumption.startswith(ALLOWED) or \
                assumption.startswith(ALLOWED[0]) and assumption != expected:
            found.append(f"assumed: {assumption}")

    # An instance of a master that no library defines is dropped without a
    # word, so the dropped ones must be exactly the fillers and taps.
    dropped = report["counted"]["instances_dropped"]
    physical = [physical_cells(path, options.physical) for path in (options.golden, options.candidate)]
    if dropped != physical:
        found.append("instances dropped {} and {}, against {} and {} fillers and taps".format(*dropped, *physical))
    return found, physical


# The job's report when it ended EQUIVALENT, or None after printing why not
def equivalent_report(options):
    try:
        with open(options.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError):
        report = None
    if report is None:
        last = ""
        try:
            with open(options.log) as log:
                lines = [line.strip() for line in log if line.strip()]
            last = lines[-1] if lines else ""
        except OSError:
            pass
        word = "TIMED OUT" if options.status == 124 else "NO REPORT"
        print(f"{options.name}  {word} (exit {options.status}): {last[-300:]}")
        return None

    if options.status != 0 or report["verdict"] != "EQUIVALENT" or report["end"] != "pass":
        why = report.get("why") or "; ".join(report.get("reasons") or []) or "no reason given"
        print(f"{options.name}  {report['verdict']} (exit {options.status}): {why}")
        return None
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--constants", required=True, help="as eqcheck names them, such as core_rst_n=1")
    parser.add_argument("--physical", default=r"(FILLER|TAPCELL|DECAP)\w*")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    options = parser.parse_args()

    report = equivalent_report(options)
    if report is None:
        return 1
    verdict = f"{report['verdict']} (exit {options.status})"

    found, physical = problems(report, options)
    points = report["designs"][0]["compare_points"]
    counted = report["counted"]
    figures = (f"{report['comparison']['compare_points_compared']} points compared ({counted['outputs_compared']} "
               f"outputs, {points['sequential_inputs']} register inputs, {counted['box_pins_compared']} SRAM pins), "
               f"{report['registers']['paired']} registers paired by name, {options.constants}, "
               f"{physical[0]} and {physical[1]} fillers and taps dropped")
    if found:
        print(f"{options.name}  FAILED, {verdict} but {'; '.join(found)}; {figures}")
        return 1
    print(f"{options.name}  {verdict}: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
