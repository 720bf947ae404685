#!/usr/bin/env python3
"""Checks of the hand-off views against the final netlist and layout"""

import argparse
import re
import sys

ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]
EDGE_TOLERANCE = 0.0005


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


def liberty_pins(path):
    """Pin directions, clock pins and arc counts of a one-cell Liberty file"""
    pins = {}
    clocks = set()
    arcs = 0
    stack = []
    with open(path) as liberty:
        for line in liberty:
            group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                stack.append(group.groups())
                if group.group(1) == "timing":
                    arcs += 1
                continue
            if re.match(r"\s*\}", line):
                if stack:
                    stack.pop()
                continue
            if not stack or stack[-1][0] != "pin":
                continue
            name = stack[-1][1]
            attribute = re.match(r"\s*(direction|clock)\s*:\s*(\w+)\s*;", line)
            if attribute and attribute.group(1) == "direction":
                pins[name] = attribute.group(2)
            elif attribute and attribute.group(2) == "true":
                clocks.add(name)
    return pins, clocks, arcs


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
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--spefs", nargs="*", default=[])
    options = parser.parse_args()

    faults = []
    ports = netlist_ports(options.netlist, options.design)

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
    moved = [name for name, pin in signal_pins.items()
             if name in placed and placed[name] not in pin["shapes"]]
    if moved:
        faults.append(f"{len(moved)} LEF pins not where the DEF places them, such as {moved[:5]}")
    wrong_direction = [name for name, pin in signal_pins.items()
                       if name in ports and pin["direction"] != ports[name]]
    if wrong_direction:
        faults.append(f"LEF directions differ for {wrong_direction[:5]}")
    if sorted(set(obstructions)) != sorted(ROUTING_LAYERS) or len(obstructions) != len(ROUTING_LAYERS):
        faults.append(f"LEF obstructions on {obstructions}, not {ROUTING_LAYERS}")
    along_edge = sorted(signal_pins, key=lambda name: min(rect[0] for _, rect in signal_pins[name]["shapes"]))
    crowded = [(first, second) for first, second in zip(along_edge, along_edge[1:])
               if max(rect[2] for _, rect in signal_pins[first]["shapes"])
               > min(rect[0] for _, rect in signal_pins[second]["shapes"])
               and signal_pins[first]["shapes"][0][0] == signal_pins[second]["shapes"][0][0]]
    if crowded:
        faults.append(f"{len(crowded)} pairs of LEF pins overlap, such as {crowded[:3]}")
    supplies = {name: len(pin["shapes"]) for name, pin in lef_pins.items() if name not in signal_pins}
    layers = sorted({shape[0] for pin in signal_pins.values() for shape in pin["shapes"]})
    print(f"LEF     {width} x {height} um, {len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins "
          f"on the north edge "
          f"({', '.join(layers)}), west to east {along_edge[0]} ... {along_edge[-1]}")
    print(f"LEF     supplies {', '.join(f'{name} ({count} shapes)' for name, count in supplies.items())}, "
          f"obstructions {' '.join(obstructions)}")

    # timing views
    for path in options.libs:
        pins, clocks, arcs = liberty_pins(path)
        missing = sorted(set(ports) - set(pins))
        wrong_direction = [name for name in ports if name in pins and pins[name] != ports[name]]
        if missing:
            faults.append(f"{path}: {len(missing)} ports missing, such as {missing[:5]}")
        if wrong_direction:
            faults.append(f"{path}: directions differ for {wrong_direction[:5]}")
        if set(clocks) != set(options.clocks):
            faults.append(f"{path}: clock pins {sorted(clocks)}, not {sorted(options.clocks)}")
        print(f"Liberty {path.split('/')[-1]}: {len(pins)} pins with direction, clocks {' '.join(sorted(clocks))}, "
              f"{arcs} timing groups")

    # parasitics
    for path in options.spefs:
        design, nets = spef_summary(path)
        if design != options.design or nets == 0:
            faults.append(f"{path}: design {design}, {nets} nets")
        print(f"SPEF    {path.split('/')[-1]}: {nets} nets")

    for fault in faults:
        print(f"fault   {fault}")
    print(f"views   {len(ports)} ports, {'pass' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
