#!/usr/bin/env python3
"""Workload power by unit, SRAM enable savings and the SRAM allowance check."""

import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SUM_TOLERANCE_MW = 0.01
IR_FLOOR_MW = 3.0
OWN_GOAL = "sram_own_power_mw"

SRAM_KINDS = [
    ("header-buffer SRAMs", "fakeram7_64x256", "u_header_buffer."),
    ("interval SRAMs", "fakeram7_64x256", ".u_interval_memory."),
    ("parse-graph SRAM", "fakeram_256x64", ""),
    ("action SRAM", "fakeram7_256x32", ""),
]
UNITS = [kind[0] for kind in SRAM_KINDS] + ["clock tree", "clock gates", "registers", "other logic"]
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CLOCK_GATE_PREFIX = "ICG"


class CheckError(Exception):
    pass


# Liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_groups(tokens, position=0):
    """Nested (name, args, attributes, children) from position, up to a closing brace."""
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return items, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            items.append((name, value))
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            continue
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            children, position = liberty_groups(tokens, position + 1)
            items.append((name, args, children))
        else:
            items.append((name, args))
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return items, position


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        items, _ = liberty_groups(liberty_tokens(handle.read()))
    if not items or items[0][0] != "library":
        raise CheckError(f"{path}: no library group")
    return items[0][2]


def attribute(items, name, default=None):
    for item in items:
        if len(item) == 2 and item[0] == name and isinstance(item[1], str):
            return item[1]
    return default


def groups(items, name, first_arg=None):
    return [item for item in items if len(item) == 3 and item[0] == name
            and (first_arg is None or (item[1] and item[1][0] == first_arg))]


def numbers(items, name):
    for item in items:
        if len(item) == 2 and item[0] == name and isinstance(item[1], list):
            return [[float(value) for value in row.split(",")] for row in item[1]]
    return None


def table_value(table, slew, load):
    values = numbers(table[2], "values")
    if values is None:
        raise CheckError(f"power table {table[1]} without values")
    index_1 = numbers(table[2], "index_1")
    index_2 = numbers(table[2], "index_2")
    if index_1 is None:
        return values[0][0]
    index_1 = index_1[0]
    # one-axis tables hold their row in a single string
    if len(values) == 1 and len(values[0]) == len(index_1):
        values = [[value] for value in values[0]]
    loads = index_2[0] if index_2 else [load]
    return interpolate(index_1, loads, values, slew, load)


def interpolate(index_1, index_2, values, x, y):
    def bracket(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((i for i in range(1, len(axis)) if axis[i] >= point), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fy
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fy
    return low + (high - low) * fx


def unit_scale(text, unit):
    match = re.fullmatch(r"([\d.]+)\s*(\w?)" + unit, text.strip('"'))
    if not match:
        raise CheckError(f"unit {text} not understood")
    prefixes = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    return float(match.group(1)) * prefixes[match.group(2)]


def library_units(library):
    capacitance = next((item[1] for item in library if len(item) == 2 and item[0] == "capacitive_load_unit"), None)
    if capacitance is None:
        raise CheckError("library without capacitive_load_unit")
    farads = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
    volts = unit_scale(attribute(library, "voltage_unit", "1V"), "V")
    return {
        "energy_j": farads * volts * volts,
        "leakage_w": unit_scale(attribute(library, "leakage_power_unit"), "W"),
        "time_s": unit_scale(attribute(library, "time_unit"), "s"),
        "capacitance_f": farads,
        "voltage": float(attribute(library, "nom_voltage")),
    }


def macro_liberty(path, master):
    """Clock-pin energy per enabled cycle (J), leakage (W) and clock pin capacitance (F)."""
    library = read_liberty(path)
    units = library_units(library)
    cells = groups(library, "cell", master)
    if not cells:
        raise CheckError(f"{path}: no cell {master}")
    cell = cells[0][2]
    pins = groups(cell, "pin", "clk")
    if not pins:
        raise CheckError(f"{path}: {master} has no pin clk")
    energy = 0.0
    for power in groups(pins[0][2], "internal_power"):
        for edge in ("rise_power", "fall_power"):
            for table in groups(power[2], edge):
                energy += max(max(row) for row in numbers(table[2], "values"))
    leakage = attribute(cell, "cell_leakage_power")
    capacitance = attribute(pins[0][2], "capacitance")
    if energy <= 0 or leakage is None or capacitance is None:
        raise CheckError(f"{path}: {master} has no clock energy, leakage or pin capacitance")
    return {
        "energy_j": energy * units["energy_j"],
        "leakage_w": float(leakage) * units["leakage_w"],
        "clock_pin_f": float(capacitance) * units["capacitance_f"],
    }


def gate_liberty(path, cell_name, slew_s, load_f):
    """Energy of a clock gate per enabled and per disabled cycle (J), and its leakage (W)."""
    library = read_liberty(path)
    units = library_units(library)
    cells = groups(library, "cell", cell_name)
    if not cells:
        raise CheckError(f"{path}: no cell {cell_name}")
    cell = cells[0][2]
    slew = slew_s / units["time_s"]
    load = load_f / units["capacitance_f"]
    energy = {True: 0.0, False: 0.0}
    for pin_name in ("CLK", "GCLK"):
        for pin in groups(cell, "pin", pin_name):
            for power in groups(pin[2], "internal_power"):
                when = attribute(power[2], "when", "")
                related = attribute(power[2], "related_pin", "CLK")
                if related != "CLK":
                    continue
                # the enable is low and scan is off only in a term with both negated
                disabled = "!ENA * !SE" in when
                for edge in ("rise_power", "fall_power"):
                    for table in groups(power[2], edge):
                        energy[not disabled] += table_value(table, slew, load) * units["energy_j"]
    leakage = attribute(cell, "cell_leakage_power")
    if leakage is None:
        average = [item for item in groups(cell, "leakage_power") if attribute(item[2], "when") is None]
        values = [float(attribute(item[2], "value")) for item in average]
        leakage = max(values) if values else None
    if leakage is None:
        raise CheckError(f"{path}: {cell_name} has no leakage")
    return {
        "enabled_j": energy[True],
        "disabled_j": energy[False],
        "leakage_w": float(leakage) * units["leakage_w"],
        "voltage": units["voltage"],
    }


# sign-off run

def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CheckError(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable power {fields[2:]}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: power {fields[2:]}")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": values[0] * 1e3,
                         "switching": values[1] * 1e3, "leakage": values[2] * 1e3, "total": values[3] * 1e3})
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        power = report["checks"]["power"]
        power_mw = float(power["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: no checks -> power -> figures -> power_mw")
    period_ns = None
    for item in power.get("items", []):
        if item.get("name") == "period/core_clk":
            match = re.search(r"runs core_clk at ([\d.]+) ns", item.get("text", ""))
            if match:
                period_ns = float(match.group(1))
    if period_ns is None:
        raise CheckError(f"{path}: no core_clk period in the power check's items")
    return {"power_mw": power_mw, "period_ns": period_ns}


def output_pins(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not outputs:
        raise CheckError("no output pins in the LEF files")
    return outputs


def clock_drivers(def_path, masters, outputs):
    """Instances that drive a net marked USE CLOCK in the DEF."""
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    drivers = set()
    clock_nets = 0
    in_nets = ended = False
    with open(def_path) as handle:
        net_pins = []
        clock = False
        routing = False
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if stripped.startswith("NETS "):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                ended = True
                break
            if stripped.startswith("- "):
                net_pins, clock, routing = [], False, False
            if "+ ROUTED" in stripped or "+ FIXED" in stripped or "+ COVER" in stripped:
                routing = True
            if "USE CLOCK" in stripped:
                clock = True
            if not routing and not stripped.startswith("NEW"):
                net_pins.extend(connection.findall(stripped.split("+")[0] if "+" in stripped else stripped))
            if stripped.endswith(";"):
                if clock:
                    clock_nets += 1
                    for instance, pin in net_pins:
                        name = instance.replace("\\", "")
                        if instance != "PIN" and pin in outputs.get(masters.get(name), ()):
                            drivers.add(name)
                net_pins = []
    if not ended:
        raise CheckError(f"{def_path}: no complete NETS section")
    if clock_nets == 0:
        raise CheckError(f"{def_path}: no net with USE CLOCK")
    return drivers, clock_nets


def unit_of(row, clock_tree):
    for name, master, path_part in SRAM_KINDS:
        if row["cell"] == master and path_part in row["instance"]:
            return name
    if row["cell"].startswith("fakeram"):
        raise CheckError(f"SRAM {row['instance']} ({row['cell']}) is of no known kind")
    if row["cell"].startswith(CLOCK_GATE_PREFIX):
        return "clock gates"
    if row["instance"] in clock_tree:
        return "clock tree"
    if row["cell"].startswith(REGISTER_PREFIXES):
        return "registers"
    return "other logic"


def power_by_unit(rows, report, def_path, lef_paths):
    masters = {row["instance"]: row["cell"] for row in rows}
    drivers, clock_nets = clock_drivers(def_path, masters, output_pins(lef_paths))
    units = {name: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for name in UNITS}
    for row in rows:
        unit = units[unit_of(row, drivers)]
        unit["count"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            unit[key] += row[key]
    total = sum(unit["total"] for unit in units.values())
    print(f"clock nets in the DEF: {clock_nets}, driven by {len(drivers)} cells")
    print(f"{'unit':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>7}")
    for name in UNITS:
        unit = units[name]
        print(f"{name:<22} {unit['count']:>7} {unit['internal']:>9.3f} {unit['switching']:>9.3f} "
              f"{unit['leakage']:>8.3f} {unit['total']:>9.3f} {100 * unit['total'] / total:>6.1f}%")
    print(f"{'sum':<22} {len(rows):>7} {'':>9} {'':>9} {'':>8} {total:>9.3f} {'100.0%':>7}")
    print(f"sign-off power_mw {report['power_mw']:.3f} mW, sum of the instances {total:.3f} mW, "
          f"difference {total - report['power_mw']:+.4f} mW")
    return units, total


def read_own_limit(config_path):
    # the configuration's goal on the power with each SRAM at its own power,
    # if it has one
    if not config_path:
        return None
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    for goal in config.get("goal", []):
        if goal.get("figure") == OWN_GOAL:
            if "max" not in goal:
                raise CheckError(f"{config_path}: goal {OWN_GOAL} has no max")
            return float(goal["max"])
    return None


def read_allowances(config_path, options):
    allowances = {}
    if config_path:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        table = config.get("power", {}).get("macro_mw", {})
        if not isinstance(table, dict):
            raise CheckError(f"{config_path}: [power] macro_mw is not a table of masters")
        for master, value in table.items():
            allowances[master] = float(value)
    for option in options:
        master, _, value = option.partition("=")
        try:
            allowances[master] = float(value)
        except ValueError:
            raise CheckError(f"--allowance {option}: expected MASTER=MW")
    return allowances


# commands

def command_units(args):
    rows = read_instances(args.instances)
    report = read_report(args.report)
    _, total = power_by_unit(rows, report, args.def_file, args.lef)
    difference = total - report["power_mw"]
    if abs(difference) > SUM_TOLERANCE_MW:
        print(f"power_by_unit  units sum to {total:.3f} mW against power_mw {report['power_mw']:.3f} mW, "
              f"{difference:+.3f} mW apart (at most {SUM_TOLERANCE_MW})")
        return 1
    print(f"power_by_unit  units sum to {total:.3f} mW, power_mw {report['power_mw']:.3f} mW")
    return 0


def read_activity(path):
    pattern = re.compile(r"^sram_activity (\S+)\.u_activity enabled (\d+) unknown (\d+) cycles (\d+)$")
    shares = {}
    bench_pass = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_pass = True
            match = pattern.match(line)
            if match:
                instance = match.group(1).split(".", 2)[2]
                enabled, unknown, cycles = (int(match.group(i)) for i in (2, 3, 4))
                if unknown or cycles == 0:
                    raise CheckError(f"{instance}: {unknown} cycles with an unknown enable of {cycles}")
                shares[instance] = (enabled, cycles)
            elif line.startswith("sram_activity "):
                raise CheckError(f"{path}: unparsed line: {line}")
    if not bench_pass:
        raise CheckError(f"{path}: no BENCH PASS")
    return shares


def command_saving(args):
    shares = read_activity(args.activity)
    if args.expect and len(shares) != args.expect:
        raise CheckError(f"the bench counted {len(shares)} SRAMs, {args.expect} expected")
    if not args.instances:
        print(f"{'SRAM':<56} {'enabled':>7} {'cycles':>6} {'share':>6}")
        for instance, (enabled, cycles) in sorted(shares.items()):
            print(f"{instance:<56} {enabled:>7} {cycles:>6} {enabled / cycles:>6.3f}")
        mean = sum(enabled / cycles for enabled, cycles in shares.values()) / len(shares)
        print(f"sram_activity  {len(shares)} SRAMs, mean enabled share {mean:.3f}")
        return 0
    if not args.report:
        raise CheckError("--instances needs --report of the same run")
    rows = read_instances(args.instances)
    report = read_report(args.report)
    srams = [row for row in rows if row["cell"].startswith("fakeram")]
    if len(srams) != len(shares) or any(row["instance"] not in shares for row in srams):
        raise CheckError(f"the bench counted {sorted(shares)}, the instance list holds "
                         f"{sorted(row['instance'] for row in srams)}")
    period_s = report["period_ns"] * 1e-9

    # clock gates at the SRAM clock pins
    macro = {master: macro_liberty(Path(args.liberty_dir) / f"{master}.lib", master)
             for master in sorted({row["cell"] for row in srams})}
    gate_lib = Path(args.liberty_dir) / args.gate_library
    gates_by_master = {master: gate_liberty(gate_lib, args.gate_cell, args.gate_slew_ps * 1e-12, view["clock_pin_f"])
                       for master, view in macro.items()}

    print(f"{'SRAM':<56} {'enabled':>7} {'cycles':>6} {'share':>6} {'1.2 internal':>12} {'saving mW':>9} "
          f"{'gate mW':>8}")
    saving = gates = 0.0
    for row in sorted(srams, key=lambda row: row["instance"]):
        enabled, cycles = shares[row["instance"]]
        share = enabled / cycles
        row_saving = row["internal"] * (1 - share)
        pin = macro[row["cell"]]["clock_pin_f"]
        gate = gates_by_master[row["cell"]]
        gate_energy = (share * (gate["enabled_j"] + pin * gate["voltage"] ** 2)
                       + (1 - share) * gate["disabled_j"])
        gate_mw = (gate_energy / period_s + gate["leakage_w"]) * 1e3
        saving += row_saving
        gates += gate_mw
        print(f"{row['instance']:<56} {enabled:>7} {cycles:>6} {share:>6.3f} {row['internal']:>12.3f} "
              f"{row_saving:>9.3f} {gate_mw:>8.4f}")
    expected = report["power_mw"] - saving + gates
    print(f"{'total':<56} {'':>7} {'':>6} {'':>6} {sum(row['internal'] for row in srams):>12.3f} "
          f"{saving:>9.3f} {gates:>8.4f}")
    for master, gate in sorted(gates_by_master.items()):
        print(f"{args.gate_cell} at {master}: {gate['enabled_j'] * 1e15:.2f} fJ internal per enabled cycle, "
              f"{gate['disabled_j'] * 1e15:.2f} fJ per disabled cycle, clock pin "
              f"{macro[master]['clock_pin_f'] * 1e15:.1f} fF, leakage {gate['leakage_w'] * 1e9:.1f} nW")
    print(f"before {report['power_mw']:.3f} mW, saving {saving:.3f} mW, {len(srams)} clock gates "
          f"{gates:.3f} mW, expected {expected:.3f} mW")
    print(f"sram_activity  expected workload power {expected:.2f} mW, saving {saving:.2f} mW")
    return 0


def command_check(args):
    rows = read_instances(args.instances)
    report = read_report(args.report)
    allowances = read_allowances(args.config, args.allowance)
    own_limit = read_own_limit(args.config)
    _, total = power_by_unit(rows, report, args.def_file, args.lef)
    failures = []

    srams = [row for row in rows if row["cell"].startswith("fakeram")]
    if not srams:
        raise CheckError(f"{args.instances}: no SRAM rows")
    counts = defaultdict(int)
    for row in srams:
        counts[row["cell"]] += 1
    for master in allowances:
        if master not in counts:
            raise CheckError(f"allowance for {master}, which has no instance")
    allowance_total = sum(allowances.get(master, 0.0) * count for master, count in counts.items())

    # Sign-off adds the allowance to power_mw. Whether it is in the rows too shows in their sum.
    included = abs(total - report["power_mw"]) <= SUM_TOLERANCE_MW
    excluded = abs(total + allowance_total - report["power_mw"]) <= SUM_TOLERANCE_MW
    if allowance_total <= SUM_TOLERANCE_MW and included:
        mode = "no allowance"
    elif included:
        mode = "rows include the allowance"
    elif excluded:
        mode = "rows leave out the allowance"
    else:
        print(f"power_units  instances sum to {total:.3f} mW, which fits neither power_mw "
              f"{report['power_mw']:.3f} mW nor power_mw less the allowance of {allowance_total:.3f} mW")
        return 1
    print(f"allowance {allowance_total:.3f} mW over {len(srams)} SRAMs ({mode}): "
          + ", ".join(f"{master} {allowances.get(master, 0.0):.3f} x {count}" for master, count in sorted(counts.items())))

    # Liberty view of each master
    period_s = report["period_ns"] * 1e-9
    print(f"{'master':<18} {'pJ per enabled cycle':>20} {'mW every cycle':>15} {'leakage mW':>11}")
    for master in sorted(counts):
        liberty = macro_liberty(Path(args.liberty_dir) / f"{master}.lib", master)
        print(f"{master:<18} {liberty['energy_j'] * 1e12:>20.3f} {liberty['energy_j'] / period_s * 1e3:>15.3f} "
              f"{liberty['leakage_w'] * 1e3:>11.4f}")

    print(f"{'SRAM':<56} {'master':<16} {'own mW':>7} {'IR run mW':>9}")
    lowest = {}
    lowest_ir = None
    for row in sorted(srams, key=lambda row: row["instance"]):
        allowance = allowances.get(row["cell"], 0.0)
        own = row["total"] - allowance if mode == "rows include the allowance" else row["total"]
        ir = own + allowance
        lowest[row["cell"]] = min(lowest.get(row["cell"], own), own)
        lowest_ir = ir if lowest_ir is None else min(lowest_ir, ir)
        print(f"{row['instance']:<56} {row['cell']:<16} {own:>7.3f} {ir:>9.3f}")
        if ir < IR_FLOOR_MW:
            failures.append(f"{row['instance']} {ir:.3f} mW below {IR_FLOOR_MW} mW in the IR run")
    for master in sorted(lowest):
        print(f"{master}: lowest own power {lowest[master]:.3f} mW, {IR_FLOOR_MW} mW needs an allowance of "
              f"{max(0.0, IR_FLOOR_MW - lowest[master]):.3f} mW before margin")

    own_power = report["power_mw"] - allowance_total
    limit_text = f"at most {own_limit:.2f}" if own_limit is not None else "no goal"
    print(f"workload power {report['power_mw']:.3f} mW, with every SRAM at its own power {own_power:.3f} mW "
          f"({limit_text})")
    if own_limit is not None and own_power > own_limit:
        failures.insert(0, f"own power {own_power:.2f} mW over {own_limit:.2f} mW")
    if failures:
        print("power_units  " + "; ".join(failures))
        return 1
    print(f"power_units  {own_power:.2f} mW with the SRAMs at their own power ({limit_text}), "
          f"lowest SRAM {lowest_ir:.3f} mW in the IR run")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    units = commands.add_parser("units", help="power by unit of a sign-off run")
    saving = commands.add_parser("saving", help="expected saving of the SRAM clock gates")
    check = commands.add_parser("check", help="power by unit, SRAM allowance and own power")
    for command in (units, check):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", required=True)
    for command in (units, check):
        command.add_argument("--instances", required=True)
        command.add_argument("--report", required=True)
    saving.add_argument("--instances")
    saving.add_argument("--report")
    saving.add_argument("--expect", type=int, default=0)
    for command in (saving, check):
        command.add_argument("--liberty-dir", required=True)
    saving.add_argument("--activity", required=True)
    saving.add_argument("--gate-library", default="asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")
    saving.add_argument("--gate-cell", default="ICGx8DC_ASAP7_75t_L")
    saving.add_argument("--gate-slew-ps", type=float, default=20.0)
    check.add_argument("--config")
    check.add_argument("--allowance", action="append", default=[], metavar="MASTER=MW")
    args = parser.parse_args()

    handlers = {"units": command_units, "saving": command_saving, "check": command_check}
    figure_name = {"units": "power_by_unit", "saving": "sram_activity", "check": "power_units"}[args.command]
    try:
        return handlers[args.command](args)
    except (CheckError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, IndexError, KeyError) as error:
        print(f"{figure_name}  cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
