#!/usr/bin/env python3
"""Routed wires of the rule vectors, with the global route's region figures"""

import collections
import re
import statistics
import sys

import grid_tracks

# pair-vector registers of cls_dimension, as synthesis names them
VECTOR_REGISTER = re.compile(r"g_dimension\[(\d+)\]\.u_dimension\.rule_vector\[(\d+)\]")
RULES = 256
REGIONS = ("die", "south_band", "middle_channel", "north_of_channels", "centre")
LAYERS = ("M6", "M7")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class ReportError(Exception):
    pass


def read_global_route(path):
    """the lines of the global route's report, and its boxes in um"""
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    boxes = {}
    keys = set()
    for line in lines:
        words = line.split()
        keys.add(words[0])
        if words[0].startswith("region_"):
            boxes[words[0][len("region_"):]] = tuple(float(value) for value in words[1:5])
    missing = [f"region_{name}" for name in REGIONS + ("middle_band", "cut_sram") if name not in boxes]
    missing += [f"{layer}_{figure}_{name}" for name in REGIONS for layer in LAYERS for figure in ("usage", "over")
                if f"{layer}_{figure}_{name}" not in keys]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return lines, boxes


def read_pins(lef_paths):
    """signal input and output pins of every macro"""
    pins = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {"INPUT": set(), "OUTPUT": set()}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] in pins[macro]:
                    pins[macro][words[1]].add(pin)
                elif macro and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and words[1] == macro:
                    macro = None
    if not pins:
        raise ReportError("no macros in the LEF files")
    return pins


def statements(lines, end):
    """token lists of a DEF section, each up to its ';'"""
    words = []
    for line in lines:
        if line.startswith(end):
            if words:
                raise ReportError(f"{end} inside a statement")
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise ReportError(f"no {end}")


def wire_segments(words, start):
    """(layer, x0, y0, x1, y1) of the paths of a net's wiring, from words[start]"""
    segments = []
    position = start
    while position < len(words):
        word = words[position]
        if not (word == "NEW" or word == "+" and position + 1 < len(words) and words[position + 1] in WIRE_STARTS):
            position += 1
            continue
        position += 2 if word == "+" else 1
        layer = words[position]
        position += 1
        last = None
        while position < len(words) and words[position] not in ("+", "NEW"):
            word = words[position]
            if word in ("(", "VIRTUAL"):
                begin = position + (word == "VIRTUAL")
                end = words.index(")", begin)
                values = words[begin + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if word == "(" and last and (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
                position = end + 1
            elif word == "RECT":
                position = words.index(")", position) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            else:
                position += 1
    return segments


def read_def(path):
    """components, and the connections, use and wires of every net"""
    components = {}
    nets = {}
    units = None
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] == "COMPONENTS":
                for statement in statements(lines, "END COMPONENTS"):
                    if statement[0] != "-":
                        continue
                    location = None
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in statement:
                            at = statement.index(keyword)
                            location = (int(statement[at + 2]), int(statement[at + 3]))
                    components[statement[1].replace("\\", "")] = (statement[2], location)
            elif words and words[0] == "NETS":
                for statement in statements(lines, "END NETS"):
                    if statement[0] != "-":
                        continue
                    pins = []
                    position = 2
                    while position < len(statement) and statement[position] == "(":
                        pins.append((statement[position + 1].replace("\\", ""), statement[position + 2]))
                        position = statement.index(")", position) + 1
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    nets[statement[1]] = (pins, use, wire_segments(statement, position))
    if units is None:
        raise ReportError(f"{path}: no UNITS")
    if not components:
        raise ReportError(f"{path}: no COMPONENTS")
    if not nets:
        raise ReportError(f"{path}: no NETS")
    return units, components, nets


def length(segment):
    _, x0, y0, x1, y1 = segment
    return abs(x1 - x0) + abs(y1 - y0)


def clipped(segment, box):
    """length of a segment inside a box"""
    _, x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    (x0, x1), (y0, y1) = sorted((x0, x1)), sorted((y0, y1))
    if x0 == x1:
        return max(0, min(y1, top) - max(y0, bottom)) if left <= x0 <= right else 0
    return max(0, min(x1, right) - max(x0, left)) if bottom <= y0 <= top else 0


def vector_nets(components, nets, pins):
    """nets of the pair vectors from their registers through the repair buffers,
    the registers, the buffers and the cells at the far end of every net"""
    net_of = collections.defaultdict(dict)
    for name, (connections, _, _) in nets.items():
        for instance, pin in connections:
            net_of[instance][pin] = name

    registers = collections.defaultdict(list)
    for instance in components:
        match = VECTOR_REGISTER.match(instance)
        if match:
            registers[int(match.group(1))].append(instance)
    if not registers:
        raise ReportError("no pair-vector registers (g_dimension[*].u_dimension.rule_vector[*])")
    short = {dimension: len(found) for dimension, found in registers.items() if len(found) != RULES}
    if short:
        raise ReportError(f"pair-vector registers by dimension, not {RULES} each: {short}")

    def outputs(instance):
        master = components[instance][0]
        return [net_of[instance][pin] for pin in pins[master]["OUTPUT"] if pin in net_of[instance]]

    # A cell of one input and one output is a buffer or an inverter.
    found = set()
    buffers = set()
    sinks = set()
    waiting = [net for dimension in registers.values() for instance in dimension for net in outputs(instance)]
    while waiting:
        net = waiting.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in nets[net][0]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if pin not in pins[master]["INPUT"]:
                continue
            if len(pins[master]["INPUT"]) == 1 and len(pins[master]["OUTPUT"]) == 1:
                buffers.add(instance)
                waiting.extend(outputs(instance))
            else:
                sinks.add(instance)

    # The final AND takes nothing but vector nets.
    ands = [instance for instance in sinks
            if all(net_of[instance].get(pin) in found for pin in pins[components[instance][0]]["INPUT"])]
    if not ands:
        raise ReportError("no cell takes only pair-vector nets, the final AND is not found")
    return registers, buffers, found, ands


def main(level, def_path, route_path, tech_lef, cell_lefs):
    try:
        lines, boxes = read_global_route(route_path)
        direction, vias = grid_tracks.read_lef(tech_lef)
        pins = read_pins(cell_lefs)
        units, components, nets = read_def(def_path)
        _, tracks, supplies = grid_tracks.read_def(def_path, vias)
        registers, buffers, vectors, ands = vector_nets(components, nets, pins)
    except (OSError, ValueError, IndexError, KeyError, ReportError, grid_tracks.DefError) as error:
        print(f"congestion  cannot make the report: {error}", file=sys.stderr)
        return 2
    if direction["M6"] != "HORIZONTAL":
        print("congestion  M6 is not horizontal, the cut has no meaning", file=sys.stderr)
        return 2
    box = {name: tuple(round(value * units) for value in values) for name, values in boxes.items()}

    report = [f"{'level':34s} {level}"] + lines

    def add(key, value):
        report.append(f"{key:34s} {value}")

    # vector nets
    masters = collections.Counter(components[instance][0].split("_ASAP7")[0] for instance in ands)
    add("vector_registers", sum(len(found) for found in registers.values()))
    add("vector_buffers", len(buffers))
    add("vector_nets", len(vectors))
    add("final_and_cells", f"{len(ands)} ({', '.join(f'{master} {count}' for master, count in sorted(masters.items()))})")

    # length by layer
    by_layer = collections.Counter()
    signal_by_layer = collections.Counter()
    for name, (_, use, segments) in nets.items():
        if name in vectors:
            for segment in segments:
                by_layer[segment[0]] += length(segment)
        if use == "SIGNAL":
            for segment in segments:
                signal_by_layer[segment[0]] += length(segment)
    total = sum(by_layer.values())
    signal_total = sum(signal_by_layer.values())
    if not total or not signal_total:
        print(f"congestion  no routed wire: vectors {total}, signal nets {signal_total}", file=sys.stderr)
        return 2
    add("vector_length_um", f"{total / units:.0f}")
    for layer in sorted(by_layer):
        add(f"vector_{layer}_um", f"{by_layer[layer] / units:.0f}")
    for layer in LAYERS:
        add(f"vector_{layer}_share", f"{100.0 * by_layer[layer] / total:.1f}%")
    add("signal_length_um", f"{signal_total / units:.0f}")
    for layer in LAYERS:
        add(f"signal_{layer}_share", f"{100.0 * signal_by_layer[layer] / signal_total:.1f}%")

    # south and middle bands
    south = sum(clipped(segment, box["south_band"]) for net in vectors for segment in nets[net][2])
    middle = sum(clipped(segment, box["middle_band"]) for net in vectors for segment in nets[net][2])
    north_edge = box["middle_band"][3]
    highest = max(max(segment[2], segment[4]) for net in vectors for segment in nets[net][2])
    across = sum(1 for net in vectors if any(max(segment[2], segment[4]) >= north_edge for segment in nets[net][2]))
    add("vector_south_band_um", f"{south / units:.1f}")
    add("vector_outside_south_band_um", f"{(total - south) / units:.1f}")
    add("vector_middle_band_um", f"{middle / units:.1f}")
    add("vector_highest_y_um", f"{highest / units:.2f}")
    add("vector_nets_across_middle_band", across)

    # final AND
    xs = [components[instance][1][0] / units for instance in ands]
    ys = [components[instance][1][1] / units for instance in ands]
    add("final_and_x_um", f"{min(xs):.1f} to {max(xs):.1f}")
    add("final_and_median_y_um", f"{statistics.median(ys):.2f}")

    # cut across the interval SRAM west of the middle channel
    # The cut spans the south band. A track is under a strap when its centre
    # lies within the wide-metal spacing of the strap, as the grid check has it.
    left, _, right, _ = box["cut_sram"]
    cut = (left + right) // 2
    _, bottom, _, top = box["south_band"]
    vector_wires = other_wires = 0
    for name, (_, _, segments) in nets.items():
        for layer, x0, y0, x1, y1 in segments:
            if layer == "M6" and y0 == y1 and bottom <= y0 <= top and min(x0, x1) < cut < max(x0, x1):
                if name in vectors:
                    vector_wires += 1
                else:
                    other_wires += 1
    spacing = round(grid_tracks.WIDE_SPACING * units)
    positions = [position for position in tracks.get(("M6", "Y"), ()) if bottom <= position <= top]
    if not positions:
        print("congestion  no M6 tracks in the south band", file=sys.stderr)
        return 2
    blocked = set()
    for boxes_of_net in supplies.values():
        for layer, x0, y0, x1, y1 in boxes_of_net:
            if layer == "M6" and x0 <= cut <= x1:
                blocked.update(position for position in positions if y0 - spacing <= position <= y1 + spacing)
    add("cut_x_um", f"{cut / units:.3f}")
    add("cut_M6_wires", vector_wires + other_wires)
    add("cut_M6_vector_wires", vector_wires)
    add("cut_M6_other_wires", other_wires)
    add("cut_M6_free_tracks", len(positions) - len(blocked))

    print("\n".join(report))
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit("usage: congestion.py LEVEL DEF GLOBAL_ROUTE_REPORT TECH_LEF CELL_LEF...")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]))
