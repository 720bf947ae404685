#!/usr/bin/env python3
"""Checks of the hand-off views against the final netlist and layout"""

import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys

from view_cell import gds_top_cells, netlist_modules

ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]
PIN_LAYERS = {"M5", "M7"}
SUPPLY_LAYER = "M7"
EDGE_TOLERANCE = 0.0005

# nominal voltage and temperature of the kit's libraries at each corner
CORNER_CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}


def level_pin_groups(settings):
    """The pin order after the header bytes, as the floorplan reads it from
    the layout settings (pin_groups)"""
    # The files are sourced in the order given, so the level's own file must
    # not also come in through the environment.
    environment = {name: value for name, value in os.environ.items() if name != "LEVEL_SETTINGS"}
    script = "foreach file $argv { source $file }\nputs $pin_groups\n"
    result = subprocess.run(["tclsh", "/dev/stdin", *settings], input=script, capture_output=True, text=True,
                            env=environment)
    if result.returncode != 0 or not result.stdout.split():
        raise ValueError(f"no pin_groups from {' '.join(settings)}: {result.stderr.strip()[:200]}")
    return result.stdout.split()


def netlist_ports(path, design):
    """Port bits of the top module and their directions"""
    ports = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                in_module = words[1].split("(")[0] == design
                continue
            if not in_module:
                continue
            if words[0] == "endmodule":
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: no ports of {design}")
    return ports


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ingress_order(ports, groups):
    """Port bits west to east: each header byte's data bits, then its keep bit, then the other ports in the
    order of the pin groups, each bus from bit 0"""
    order = []
    for byte in range(64):
        order += [f"s_axis_tdata[{bit}]" for bit in range(8 * byte, 8 * byte + 8)]
        order.append(f"s_axis_tkeep[{byte}]")
    for group in groups:
        order += sorted((name for name in ports if bit_key(name)[0] == group), key=bit_key)
    return order


def def_pins(path):
    """Signal pin rectangles of the DEF, in microns"""
    units = 1000
    pins = {}
    in_pins = False
    name = None
    layer = None
    offsets = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name = words[1]
                signal = "POWER" not in words and "GROUND" not in words
                layer = None
            elif in_pins and signal and words[:2] == ["+", "LAYER"]:
                layer = words[2]
                offsets = [int(word) for word in words[3:] if word.lstrip("-").isdigit()]
            elif in_pins and signal and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                x, y = int(words[3]), int(words[4])
                if words[6] != "N":
                    raise ValueError(f"{path}: pin {name} has orientation {words[6]}")
                left, bottom, right, top = offsets
                pins[name] = (layer, tuple(round(value / units, 4) for value in
                                           (x + left, y + bottom, x + right, y + top)))
    return pins


def lef_macro(path):
    """Size, pins and obstruction layers of the abstract"""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.append(layer)
            elif words[0] == "RECT" and pin:
                pin["shapes"].append((layer, tuple(round(float(word), 4) for word in words[1:5])))
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def lef_macro_names(path):
    with open(path) as lef:
        return [line.split()[1] for line in lef if line.startswith("MACRO ")]


def parse_liberty(path):
    """Liberty groups as dicts of kind, arguments, attributes and subgroups"""
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "file", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    for match in re.finditer(r'((?:[^{};"]|"[^"]*")*)([{};])', text):
        head, mark = match.group(1).strip(), match.group(2)
        if mark == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if not head:
            continue
        complex_form = re.fullmatch(r"(\w+)\s*\((.*)\)", head, flags=re.S)
        if mark == "{":
            if not complex_form:
                raise ValueError(f"{path}: cannot read group {head[:60]}")
            group = {"kind": complex_form.group(1), "args": split_values(complex_form.group(2)),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif complex_form and ":" not in head.split("(")[0]:
            stack[-1]["attributes"][complex_form.group(1)] = split_values(complex_form.group(2))
        elif ":" in head:
            name, value = head.split(":", 1)
            stack[-1]["attributes"][name.strip()] = value.strip().strip('"')
        else:
            raise ValueError(f"{path}: cannot read {head[:60]}")
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise ValueError(f"{path}: not one closed library group")
    return root["groups"][0]


def split_values(text):
    return [value.strip() for part in re.findall(r'"([^"]*)"|([^,"]+)', text)
            for value in (part[0] or part[1]).split(",") if value.strip()]


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


class LibertyModel:
    """The one cell of a timing model, with its tables"""

    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.name = library["args"][0]
        self.voltage = float(library["attributes"].get("nom_voltage", "nan"))
        self.temperature = float(library["attributes"].get("nom_temperature", "nan"))
        self.templates = {}
        for template in subgroups(library, "lu_table_template"):
            self.templates[template["args"][0]] = [
                (template["attributes"].get(f"variable_{axis}"),
                 [float(value) for value in template["attributes"].get(f"index_{axis}", [])])
                for axis in (1, 2, 3) if f"variable_{axis}" in template["attributes"]]
        cells = subgroups(library, "cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, not one")
        self.cell = cells[0]["args"][0]
        self.pins = {}
        for pin in subgroups(cells[0], "pin") + [bit for bus in subgroups(cells[0], "bus")
                                                  for bit in subgroups(bus, "pin")]:
            self.pins[pin["args"][0]] = pin

    def direction(self, name):
        return self.pins[name]["attributes"].get("direction")

    def arcs(self, name, *types):
        return [arc for arc in subgroups(self.pins[name], "timing")
                if arc["attributes"].get("timing_type") in types]

    def at(self, arc, table_kind, **point):
        """A table of an arc read at the given index values, linear between index points"""
        table = subgroups(arc, table_kind)
        if len(table) != 1:
            raise ValueError(f"{self.path}: {len(table)} {table_kind} tables in one arc")
        table = table[0]
        values = [float(value) for value in table["attributes"]["values"]]
        if table["args"][0] == "scalar":
            return values[0]
        axes = self.templates[table["args"][0]]
        position = 0
        stride = len(values)
        for variable, index in axes:
            if variable not in point:
                raise ValueError(f"{self.path}: no value given for {variable}")
            stride //= len(index)
            place = bisect.bisect_right(index, point[variable]) - 1
            if place < 0 or (place == len(index) - 1 and point[variable] > index[-1]):
                raise ValueError(f"{self.path}: {variable} {point[variable]} outside {index[0]} to {index[-1]}")
            if place < len(index) - 1 and point[variable] > index[place]:
                if len(axes) != 2 or variable != axes[-1][0]:
                    raise ValueError(f"{self.path}: only the last of two axes is read between points")
                low, high = index[place], index[place + 1]
                share = (point[variable] - low) / (high - low)
                start = position + place * stride
                return values[start] * (1 - share) + values[start + stride] * share
            position += place * stride
        return values[position]


SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")


def port_figures(model, loads):
    """Setup and hold of every input, clock to output and input-to-output delay of every output, latest and
    earliest, and clock insertion, all at ideal port slews"""
    figures = {"setup": {}, "hold": {}, "output_max": {}, "output_min": {},
               "through_max": {}, "through_min": {}, "insertion": {}}
    for name in model.pins:
        direction = model.direction(name)
        if direction == "input":
            for kind, types in (("setup", SETUP_TYPES), ("hold", HOLD_TYPES)):
                for arc in model.arcs(name, *types):
                    value = max(model.at(arc, table, related_pin_transition=0.0, constrained_pin_transition=0.0)
                                for table in ("rise_constraint", "fall_constraint"))
                    if name not in figures[kind] or value > figures[kind][name][0]:
                        figures[kind][name] = (value, arc["attributes"]["related_pin"])
            for kind, edge in (("max_clock_tree_path", 1), ("min_clock_tree_path", 0)):
                for arc in model.arcs(name, kind):
                    figures["insertion"].setdefault(name, [None, None])[edge] = \
                        model.at(arc, "cell_rise", input_net_transition=0.0)
        elif direction == "output":
            load = float(model.pins[name]["attributes"]["capacitance"]) + loads[name]
            for arc in model.arcs(name, "rising_edge", "falling_edge", "combinational"):
                # the early arc is the one with an sdf_cond
                early = "sdf_cond" in arc["attributes"]
                values = [model.at(arc, table, input_net_transition=0.0, total_output_net_capacitance=load)
                          for table in ("cell_rise", "cell_fall")]
                value = min(values) if early else max(values)
                related = arc["attributes"]["related_pin"]
                if arc["attributes"]["timing_type"] == "combinational":
                    table = figures["through_min" if early else "through_max"]
                    key = (related, name)
                    if key not in table or (value < table[key] if early else value > table[key]):
                        table[key] = value
                else:
                    table = figures["output_min" if early else "output_max"]
                    if name not in table or (value < table[name][0] if early else value > table[name][0]):
                        table[name] = (value, related)
    return figures


def worst(table, largest=True):
    """Worst entry of a table of port figures as (value, port, related pin), the largest or the smallest"""
    if not table:
        return None
    name = (max if largest else min)(table, key=lambda port: table[port][0])
    return (table[name][0], name, table[name][1])


def layout_figures(path):
    figures = {"insertion": {}, "through_max": {}, "through_min": {}}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] in ("setup", "setup_separate", "hold", "output_max", "output_min") and len(words) == 4:
                figures[words[0]] = (float(words[1]), words[2], words[3])
            elif words and words[0] in ("through_max", "through_min") and len(words) == 4:
                figures[words[0]][(words[2], words[3])] = float(words[1])
            elif words and words[0] == "insertion" and len(words) == 4:
                figures["insertion"][words[3]] = [float(words[1]), float(words[2])]
            elif words and words[0] == "gate_delay" and len(words) == 4:
                # port gate delays, for the release comparison only
                continue
            elif words:
                raise ValueError(f"{path}: cannot read {line.strip()}")
    missing = [kind for kind in ("setup", "hold", "output_max", "output_min", "insertion") if not figures.get(kind)]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} figures")
    return figures


def port_names(from_model, from_layout):
    return from_model if from_model == from_layout else f"{from_model} in the model, {from_layout} in the layout"


def sdc_summary(path, ports, clocks):
    """Port budgets, loads and derates of the handed-off constraints"""
    budgets = {}
    loads = {}
    derates = {}
    held = set()
    faults = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source" or "at_mean_arrival" in line:
                faults.append(f"SDC line {number} calls a helper: {line.strip()[:60]}")
            names = [name for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line)
                     for name in (braced or bare).split()]
            targets = [port for name in names for port in
                       ([name] if "*" not in name else
                        [port for port in ports if fnmatch.fnmatchcase(port, re.sub(r"([\[\]])", r"[\1]", name))])]
            if words[0] in ("set_input_delay", "set_output_delay"):
                reference = re.search(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]", line)
                if not reference:
                    faults.append(f"SDC line {number} has no reference pin")
                for port in targets:
                    for bound in ("-min", "-max"):
                        if bound in words:
                            budgets.setdefault(port, {})[bound] = (reference.group(1) or reference.group(2)) if reference else None
            elif words[0] == "set_load":
                for port in targets:
                    loads[port] = float(words[-3])
            elif words[0] == "set_case_analysis":
                held.update(targets)
            elif words[0] == "set_timing_derate" and len(words) == 3 and words[1] in ("-early", "-late"):
                derates[words[1][1:]] = float(words[2])
    budgeted = [port for port in ports if port not in clocks and port not in held]
    unbudgeted = [port for port in budgeted if set(budgets.get(port, {})) != {"-min", "-max"}]
    if unbudgeted:
        faults.append(f"SDC: {len(unbudgeted)} ports without both budgets, such as {unbudgeted[:5]}")
    if set(derates) != {"early", "late"}:
        faults.append(f"SDC: design derates {derates}, not an early and a late one")
    references = {pin for budget in budgets.values() for pin in budget.values() if pin}
    return budgets, references, loads, derates, held, faults


def spef_summary(path):
    nets = 0
    design = None
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*D_NET"):
                nets += 1
            elif line.startswith(b"*DESIGN "):
                design = line.split()[1].strip(b'"').decode()
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="the name that every view must carry")
    parser.add_argument("--gds")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--spefs", nargs="+", required=True)
    parser.add_argument("--layout-timing", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings that give pin_groups")
    options = parser.parse_args()
    cell = options.cell

    # cell name
    # Submodules take the cell name as a prefix, so that the netlists of two
    # levels can be read together.
    faults = []
    carriers = ["file names"]
    for path, suffix in ((options.gds, ".gds"), (options.netlist, ".v"), (options.lef, ".lef"), (options.sdc, ".sdc")):
        if path and os.path.basename(path) != cell + suffix:
            faults.append(f"{path} is not named {cell}{suffix}")
    if options.gds:
        tops = gds_top_cells(options.gds)
        if tops != [cell]:
            faults.append(f"GDS top cells {tops}, not {cell}")
        carriers.append("GDS top cell")
    modules = netlist_modules(options.netlist)
    top = cell
    if cell not in modules:
        faults.append(f"netlist modules {modules[-3:]}, none named {cell}")
        top = modules[-1] if modules else cell
    strangers = [module for module in modules if module not in (cell, top) and not module.startswith(f"{cell}_")]
    if strangers:
        faults.append(f"netlist modules without the cell name: {strangers[:5]}")
    carriers.append("netlist modules" if len(modules) > 1 else "netlist module")
    macros = lef_macro_names(options.lef)
    if macros != [cell]:
        faults.append(f"LEF macros {macros}, not {cell}")
    carriers.append("LEF macro")
    with open(options.sdc) as sdc:
        designs = [words[1] for words in map(str.split, sdc) if words[:1] == ["current_design"] and len(words) > 1]
    if any(design != cell for design in designs):
        faults.append(f"SDC current_design {designs}, not {cell}")
    if designs:
        carriers.append("SDC current_design")
    carriers += ["Liberty libraries and cells", "SPEF designs"]
    print(f"cell    {cell} in the {', '.join(carriers)}")

    ports = netlist_ports(options.netlist, top)

    # abstract
    (width, height), lef_pins, obstructions = lef_macro(options.lef)
    placed = def_pins(options.def_file)
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    if missing or extra:
        faults.append(f"LEF pins differ from the netlist: missing {missing[:5]}, extra {extra[:5]}")
    off_edge = [name for name, pin in signal_pins.items()
                if not pin["shapes"] or any(abs(rect[3] - height) > EDGE_TOLERANCE for _, rect in pin["shapes"])]
    if off_edge:
        faults.append(f"{len(off_edge)} LEF pins off the north edge, such as {off_edge[:5]}")
    layers = sorted({shape[0] for pin in signal_pins.values() for shape in pin["shapes"]})
    if not set(layers) <= PIN_LAYERS:
        faults.append(f"LEF signal pins on {layers}, not only {sorted(PIN_LAYERS)}")
    moved = [name for name, pin in signal_pins.items()
             if name in placed and placed[name] not in pin["shapes"]]
    if moved:
        faults.append(f"{len(moved)} LEF pins not where the DEF places them, such as {moved[:5]}")
    wrong_direction = [name for name, pin in signal_pins.items()
                       if name in ports and pin["direction"] != ports[name]]
    if wrong_direction:
        faults.append(f"LEF directions differ for {wrong_direction[:5]}")
    along_edge = sorted((name for name in signal_pins if signal_pins[name]["shapes"]),
                        key=lambda name: min(rect[0] for _, rect in signal_pins[name]["shapes"]))
    crowded = [(first, second) for first, second in zip(along_edge, along_edge[1:])
               if max(rect[2] for _, rect in signal_pins[first]["shapes"])
               > min(rect[0] for _, rect in signal_pins[second]["shapes"])
               and signal_pins[first]["shapes"][0][0] == signal_pins[second]["shapes"][0][0]]
    if crowded:
        faults.append(f"{len(crowded)} pairs of LEF pins overlap, such as {crowded[:3]}")
    order = ingress_order(ports, level_pin_groups(options.settings))
    out_of_order = [(index, expected, found) for index, (expected, found) in enumerate(zip(order, along_edge))
                    if expected != found]
    if len(order) != len(along_edge) or out_of_order:
        first = out_of_order[0] if out_of_order else None
        faults.append(f"LEF pin order: {len(out_of_order)} places differ from the ingress parser's order"
                      + (f", first at place {first[0]}: {first[2]} where {first[1]} belongs" if first else ""))
    print(f"LEF     {width} x {height} um, {len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins "
          f"on the north edge ({', '.join(layers)}), {len(along_edge) - len(out_of_order)} in the ingress order, "
          f"west to east {along_edge[0]} ... {along_edge[-1]}")

    # supplies and obstructions
    supply_ends = {}
    for name, pin in lef_pins.items():
        if name in signal_pins:
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            faults.append(f"LEF supply pin {name} has use {pin['use']}")
        north = {rect[0] for layer, rect in pin["shapes"]
                 if layer == SUPPLY_LAYER and abs(rect[3] - height) <= EDGE_TOLERANCE}
        south = {rect[0] for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER and abs(rect[1]) <= EDGE_TOLERANCE}
        stray = [shape for shape in pin["shapes"]
                 if shape[0] != SUPPLY_LAYER or (shape[1][0] not in north and shape[1][0] not in south)]
        if stray or north != south or not north:
            faults.append(f"LEF supply {name}: {len(stray)} shapes not M7 ends on the north or south edge, "
                          f"{len(north ^ south)} straps with one end only")
        supply_ends[name] = (len(north), len(south))
    if sorted(supply_ends) != ["VDD", "VSS"]:
        faults.append(f"LEF supply pins {sorted(supply_ends)}, not VDD and VSS")
    if sorted(set(obstructions)) != ROUTING_LAYERS or len(obstructions) != len(ROUTING_LAYERS):
        faults.append(f"LEF obstructions on {obstructions}, not {ROUTING_LAYERS}")
    print(f"LEF     supplies {', '.join(f'{name} {ends[0]} north and {ends[1]} south M7 ends' for name, ends in supply_ends.items())}, "
          f"obstructions {' '.join(obstructions)}")

    # constraints
    budgets, references, loads, derates, held, sdc_faults = sdc_summary(options.sdc, ports, options.clocks)
    faults += sdc_faults
    named = sum(1 for budget in budgets.values() if all(budget.values()))
    print(f"SDC     {len(budgets)} ports with min and max budgets, {named} naming their reference pin "
          f"({len(references)} pins), held {' '.join(sorted(held))}, "
          f"{'calls a helper' if any('helper' in fault for fault in sdc_faults) else 'sources nothing'}")

    # timing views, one a corner
    if len(options.libs) != len(options.corners) or len(options.layout_timing) != len(options.corners):
        raise ValueError("one Liberty file and one layout timing report are needed for each corner")
    latest = {}
    comparisons = []
    for corner, path, report in zip(options.corners, options.libs, options.layout_timing):
        model = LibertyModel(path)
        if model.name != f"{cell}_{corner}" or os.path.basename(path) != f"{cell}_{corner}.lib":
            faults.append(f"{path}: library {model.name} is not the {corner} model of {cell}")
        if model.cell != cell:
            faults.append(f"{path}: cell {model.cell}, not {cell}")
        voltage, temperature = CORNER_CONDITIONS[corner]
        if abs(model.voltage - voltage) > 1e-6 or abs(model.temperature - temperature) > 1e-6:
            faults.append(f"{path}: {model.voltage} V, {model.temperature} C, not the {corner} corner's")
        missing = sorted(set(ports) - set(model.pins))
        wrong_direction = [name for name in ports if name in model.pins and model.direction(name) != ports[name]]
        if missing:
            faults.append(f"{path}: {len(missing)} ports missing, such as {missing[:5]}")
        if wrong_direction:
            faults.append(f"{path}: directions differ for {wrong_direction[:5]}")
        clocks = sorted(name for name, pin in model.pins.items() if pin["attributes"].get("clock") == "true")
        if clocks != sorted(options.clocks):
            faults.append(f"{path}: clock pins {clocks}, not {sorted(options.clocks)}")
        # In functional mode the held ports reach nothing, so they carry no arcs.
        timed_held = [name for name in held if subgroups(model.pins[name], "timing")]
        if timed_held or not held:
            faults.append(f"{path}: not functional, arcs on {timed_held or 'no held port'}")
        arcs = sum(len(subgroups(pin, "timing")) for pin in model.pins.values())
        print(f"Liberty {path.split('/')[-1]}: {model.voltage:.2f} V {model.temperature:.0f} C, {len(model.pins)} pins, "
              f"clocks {' '.join(clocks)}, {arcs} arcs, none on {' '.join(sorted(held))}")

        # The model's delay arcs carry no derate and its checks carry it, so
        # the delays are scaled by the constraints' derates to read as the
        # layout's timing does, late ones by the late derate and early ones
        # by the early derate.
        figures = port_figures(model, loads)
        layout = layout_figures(report)
        rows = []
        for figure, kind, largest, derate in (("input setup", "setup", True, 1.0),
                                              ("input hold", "hold", True, 1.0),
                                              ("clock to output", "output_max", True, derates["late"]),
                                              ("clock to output min", "output_min", False, derates["early"])):
            from_model = worst(figures[kind], largest)
            if from_model is None:
                faults.append(f"{path}: no {figure} arcs")
                continue
            rows.append((figure, from_model[0] * derate, layout[kind][0], port_names(from_model[1], layout[kind][1]), True))

        # The model writer adds more than the layout's timing for gate inputs
        # that switch together on one signal, so its worst setup may stand
        # above the layout's. That is accepted only on the model's safe side
        # and only up to what switching together adds to the layout's own
        # figure for the same port.
        setup_row = next(row for row in rows if row[0] == "input setup") if "setup" in layout else None
        separate = layout.get("setup_separate")
        if setup_row and separate and setup_row[3] == separate[1] == layout["setup"][1]:
            share = layout["setup"][0] - separate[0]
            excess = setup_row[1] - setup_row[2]
            if excess > options.tolerance and excess <= share + options.tolerance:
                rows[rows.index(setup_row)] = (setup_row[0], setup_row[1], setup_row[2],
                                               f"{setup_row[3]}, within {share:.1f} from inputs switching together",
                                               False)

        # Every input-to-output delay is compared, and the row shows the
        # pair that differs most.
        for figure, kind, derate in (("input to output", "through_max", derates["late"]),
                                     ("input to output min", "through_min", derates["early"])):
            pairs = figures[kind]
            if set(pairs) != set(layout[kind]):
                faults.append(f"{corner} {figure}: input-to-output pairs {sorted(set(pairs) ^ set(layout[kind]))[:4]} "
                              f"in the model or the layout only")
            common = sorted(set(pairs) & set(layout[kind]))
            if not common:
                faults.append(f"{corner} {figure}: no input-to-output arcs")
                continue
            for key in common:
                rows.append((f"{figure}, {key[0]} to {key[1]}", pairs[key] * derate, layout[kind][key], None, True))
            pair = max(common, key=lambda key: abs(pairs[key] * derate - layout[kind][key]))
            rows.append((figure, pairs[pair] * derate, layout[kind][pair],
                         f"{pair[0]} to {pair[1]}, most apart of {len(common)}", False))

        insertion = figures["insertion"]
        for clock in options.clocks:
            if clock not in insertion or None in insertion[clock] or clock not in layout["insertion"]:
                faults.append(f"{path}: no clock insertion of {clock} in the model or the layout")
                continue
            earliest = (insertion[clock][0] * derates["early"], layout["insertion"][clock][0])
            rows.append((f"{clock} insertion", insertion[clock][1] * derates["late"], layout["insertion"][clock][1],
                         f"latest, earliest {earliest[0]:.1f} and {earliest[1]:.1f}", True))
            if abs(earliest[0] - earliest[1]) > options.tolerance:
                faults.append(f"{corner} {clock} earliest insertion: model {earliest[0]:.1f} ps, layout {earliest[1]:.1f} ps")
        latest[corner] = insertion.get(options.clocks[0], [0, 0])[1]
        # A row without a note is checked and not printed, and the row of
        # the pair most apart is printed and was checked as its own row.
        for figure, from_model, from_layout, note, checked in rows:
            difference = from_model - from_layout
            if note is not None:
                comparisons.append((corner, figure, from_model, from_layout, difference, note))
            if checked and abs(difference) > options.tolerance:
                faults.append(f"{corner} {figure}: model {from_model:.1f} ps, layout {from_layout:.1f} ps")

    # The slow model must have the slowest clock tree, or a corner was taken for another.
    ranked = sorted(latest, key=latest.get, reverse=True)
    if ranked != [corner for corner in CORNER_CONDITIONS if corner in latest]:
        faults.append(f"clock insertion by corner, slowest first: {ranked}")

    # parasitics
    counts = set()
    for corner, path in zip(options.corners, options.spefs):
        design, nets = spef_summary(path)
        counts.add(nets)
        if design != cell or nets == 0 or os.path.basename(path) != f"{cell}_{corner}.spef":
            faults.append(f"{path}: design {design}, {nets} nets, for corner {corner}")
    if len(options.spefs) != len(options.corners) or len(counts) != 1:
        faults.append(f"SPEF: {len(options.spefs)} files for {len(options.corners)} corners, net counts {sorted(counts)}")
    print(f"SPEF    {' '.join(path.split('/')[-1] for path in options.spefs)}: {' '.join(str(count) for count in sorted(counts))} nets")

    # model against layout
    print(f"timing  corner figure                  model   layout   diff ps (tolerance {options.tolerance:g})")
    for corner, figure, from_model, from_layout, difference, note in comparisons:
        print(f"timing  {corner:6} {figure:20} {from_model:8.1f} {from_layout:8.1f} {difference:+6.1f}  {note}")

    for fault in faults:
        print(f"fault   {fault}")
    print(f"views   {len(ports)} ports, {len(options.corners)} corners, {'pass' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views   cannot check: {error!r}")
        sys.exit(2)
