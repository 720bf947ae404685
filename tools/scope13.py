#!/usr/bin/env python3
"""Macro clock pins cut from a synthesized netlist, and the verdict of the job on two such copies"""

import argparse
import gzip
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scope_verdict import equivalent_report, problems  # noqa: E402

# What a synthesis may assume against its own RTL, as the project's
# synthesis check does, with no input held
LINK_ALLOWED = ("the golden powers up in whatever state serves", "golden_x: dont_care", "control_rule: off",
                "boxes, compared at their pins alone: ")

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^  (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", re.M)


def instances(body):
    for match in INSTANCE.finditer(body):
        pins = {}
        for line in match.group(3).split("\n"):
            pin = PIN.match(line)
            if not pin:
                raise ValueError(f"unread pin line in {match.group(2).strip()}: {line.strip()}")
            pins[pin.group(1)] = pin.group(2).strip()
        yield match, match.group(1), match.group(2).strip(), pins


def net_pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$\[])")


def cut(options):
    """Ties every macro's clock pin to one new input and removes the clock
    gates that then drive nothing"""
    with open(options.netlist) as netlist:
        text = netlist.read()
    head, body = text.split(";\n", 1)
    if net_pattern(options.port).search(text):
        sys.exit(f"{options.port} is already a name in {options.netlist}")
    inputs = {match.group(4) for match in PORT.finditer(body) if match.group(1) == "input"}

    macros = []
    connected = {}
    for match, master, name, pins in instances(body):
        if master in options.masters:
            macros.append((match, name, pins))
        for pin, net in pins.items():
            connected.setdefault(net, []).append((master, name, pin, match))

    sources = {}
    removed = []
    edits = []
    for match, name, pins in macros:
        net = pins.get("clk")
        if net is None:
            sys.exit(f"{name} has no clk pin")
        others = [load for load in connected.get(net, []) if load[3] is not match]
        if net in inputs:
            sources[net] = sources.get(net, 0) + 1
        elif len(others) == 1 and re.match(options.gate, others[0][0]) and others[0][2] == options.gate_output \
                and len(net_pattern(net).findall(body)) == 3:
            gate_master, gate_name, _, gate_match = others[0]
            sources[gate_master] = sources.get(gate_master, 0) + 1
            removed.append(gate_name)
            edits.append((gate_match.start(), gate_match.end(), ""))
            declaration = re.compile(r"^  wire " + re.escape(net) + r";\n", re.M).search(body)
            if not declaration:
                sys.exit(f"{name}: no declaration of {net}")
            edits.append((declaration.start(), declaration.end(), ""))
        else:
            found = ", ".join(f"{load[0]} {load[1]}/{load[2]}" for load in others) or "nothing"
            sys.exit(f"{name}: clk net {net} reaches {found}, not one clock gate alone")
        line = re.compile(r"^(\s*\.clk\()" + re.escape(net) + r"(\),?)$", re.M)
        block = match.group(0)
        new_block, count = line.subn(lambda pin: pin.group(1) + options.port + pin.group(2), block)
        if count != 1:
            sys.exit(f"{name}: clk pin not found once")
        edits.append((match.start(), match.end(), new_block))

    for start, end, replacement in sorted(edits, reverse=True):
        body = body[:start] + replacement + body[end:]
    head = re.sub(r"\)\s*$", f", {options.port})", head)
    body = f"\n  input {options.port};\n" + body.lstrip("\n")
    with open(options.out, "w") as out:
        out.write(head + ";" + body)

    source_list = ", ".join(f"{count} from {source}" for source, count in sorted(sources.items()))
    print(f"{options.netlist}: {len(macros)} macro clock pins tied to {options.port} ({source_list}), "
          f"{len(removed)} clock gates removed")
    if len(macros) != options.count:
        sys.exit(f"{len(macros)} macros found, {options.count} expected")
    return 0


def liberty_inputs(path, master):
    """Input bits of a macro as its Liberty view gives them"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    widths = {name: int(width) for name, width in
              re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
    cell = text[re.search(r"\bcell\s*\(\s*" + re.escape(master) + r"\s*\)", text).end():]
    count = 0
    for kind, name, group in re.findall(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s{4}\}", cell, re.S):
        if not re.search(r"direction\s*:\s*input", group):
            continue
        if kind == "pin":
            count += 1
        else:
            count += widths[re.search(r"bus_type\s*:\s*(\w+)", group).group(1)]
    return count


def open_points(report):
    found = []
    for design in report["designs"]:
        points = design["compare_points"]
        for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch", "pass_through"):
            if points.get(key):
                found.append(f"{points[key]} {key.replace('_', ' ')} points in the {design['role']}")
        for key, count in points["skipped"].items():
            if count:
                found.append(f"{count} points of the {design['role']} skipped ({key.replace('_', ' ')})")
        if design["free_variables"].get("one_sided"):
            found.append(f"{design['free_variables']['one_sided']} one-sided inputs in the {design['role']}")
    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        found.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} "
                     "points compared")
    return found


def output_bits(path):
    with open(path) as netlist:
        text = netlist.read()
    return sum(int(high) - int(low) + 1 if high else 1
               for direction, high, low, _ in PORT.findall(text) if direction == "output")


def verdict(options):
    report = equivalent_report(options)
    if report is None:
        return 1
    result = f"{report['verdict']} (exit {options.status})"

    # every compare point that the netlists hold
    found = []
    if options.registers == "paired":
        options.constants = ""
        options.physical = r"(FILLER|TAPCELL|DECAP)\w*"
        found, _ = problems(report, options)
    else:
        found = open_points(report)
    counted = report["counted"]
    points = report["designs"][0]["compare_points"]
    macros = {}
    with open(options.candidate) as netlist:
        for master in re.findall(r"^  (\S+) \S", netlist.read(), re.M):
            if master in options.masters:
                macros[master] = macros.get(master, 0) + 1
    pins = sum(count * liberty_inputs(next(path for path in options.liberty if path.endswith(f"/{master}.lib")),
                                      master) for master, count in macros.items())
    outputs = output_bits(options.candidate)
    registers = points["sequential_inputs"]
    expected = {
        "macros": (sum(macros.values()), options.macros),
        "SRAM pins": (counted["box_pins_compared"], pins),
        "outputs": (counted["outputs_compared"], outputs),
    }
    total = report["comparison"]["compare_points_compared"]
    paired = 0
    if options.registers == "paired":
        paired = report["registers"]["paired"]
        expected["registers stored"] = (counted["stores"][1], paired)
        if registers < paired:
            found.append(f"{registers} register inputs for {paired} registers")
    if total != outputs + registers + pins:
        found.append(f"{total} points against {outputs} outputs, {registers} register inputs and {pins} SRAM pins")
    for kind, (seen, wanted) in expected.items():
        if seen != wanted or not seen:
            found.append(f"{seen} {kind} against {wanted}")
    if options.registers == "free":
        found += [f"assumed: {assumption}" for assumption in report["assumes"]
                  if not assumption.startswith(LINK_ALLOWED)]
        if any(counted["instances_dropped"]):
            found.append("instances dropped {} and {}".format(*counted["instances_dropped"]))

    if options.registers == "paired":
        figures = (f"{total} points compared ({counted['outputs_compared']} outputs, {registers} register inputs, "
                   f"{counted['box_pins_compared']} SRAM pins of {sum(macros.values())} macros, whose clk pins are "
                   f"tied to one free input), {paired} registers paired by name, every input free")
    else:
        figures = (f"{total} points compared ({counted['outputs_compared']} outputs, {registers} register inputs, "
                   f"{counted['box_pins_compared']} SRAM pins of {sum(macros.values())} macros), registers free, "
                   f"every input free")
    figures += f", {report['resources']['wall_s']:.0f} s"
    if found:
        print(f"{options.name}  FAILED, {result} but {'; '.join(found)}; {figures}")
        return 1
    print(f"{options.name}  {result}: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--masters", nargs="+", required=True)
    cut_parser.add_argument("--count", type=int, required=True)
    cut_parser.add_argument("--port", default="macro_clk")
    cut_parser.add_argument("--gate", default=r"ICG\w*$")
    cut_parser.add_argument("--gate-output", default="GCLK")
    cut_parser.add_argument("netlist")
    cut_parser.add_argument("out")

    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("--name", required=True)
    verdict_parser.add_argument("--status", type=int, required=True)
    verdict_parser.add_argument("--report", required=True)
    verdict_parser.add_argument("--log", required=True)
    verdict_parser.add_argument("--masters", nargs="+", required=True)
    verdict_parser.add_argument("--macros", type=int, required=True)
    verdict_parser.add_argument("--liberty", nargs="+", required=True)
    verdict_parser.add_argument("--registers", choices=("paired", "free"), default="paired")
    verdict_parser.add_argument("--golden", required=True)
    verdict_parser.add_argument("--candidate", required=True)

    options = parser.parse_args()
    try:
        return cut(options) if options.command == "cut" else verdict(options)
    except ValueError as error:
        sys.exit(str(error))


if __name__ == "__main__":
    sys.exit(main())
