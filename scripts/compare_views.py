#!/usr/bin/env python3
"""Hand-off views of two releases or levels side by side: pins, obstructions, timing and clock arrivals"""

import argparse
import collections
import fnmatch
import os
import sys

from check_views import LibertyModel, lef_macro, port_figures, sdc_summary

PORT_GROUPS = [
    ("stream data/keep", ["s_axis_tdata*", "s_axis_tkeep*"]),
    ("stream sideband", ["s_axis_tlast", "s_axis_tuser*", "s_axis_tvalid"]),
    ("s_axis_tready", ["s_axis_tready"]),
    ("result_data", ["result_data*"]),
    ("result_valid", ["result_valid"]),
    ("result_ready", ["result_ready"]),
    ("AXI4-Lite AW", ["s_axil_aw*"]),
    ("AXI4-Lite W", ["s_axil_w*"]),
    ("AXI4-Lite B", ["s_axil_b*"]),
    ("AXI4-Lite AR", ["s_axil_ar*"]),
    ("AXI4-Lite R", ["s_axil_r*"]),
    ("scan", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
    ("resets", ["core_rst_n", "axil_rst_n"]),
]

# input-to-output arcs that must be in both releases
NAMED_ARCS = [("core_rst_n", "s_axis_tready"), ("core_rst_n", "result_valid")]

# Release 1.2 puts an AND on the reset pin last in the cone of each gated
# port. The clock-to-output arcs of those ports may grow by the gate's delay,
# and the arcs from the reset pin are shown without being judged.
GATED_PORTS = ["s_axis_tready", "result_valid"]
GATED_RESET = "core_rst_n"

LATE_CORNER = "SS"
EARLY_CORNER = "FF"

# a figure that moves less than this is printed as unchanged
SAME = 0.05


def obstruction_shapes(path):
    """Obstruction rectangles of the abstract by layer"""
    shapes = {}
    layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "OBS":
                inside = True
            elif inside and words == ["END"]:
                return shapes
            elif inside and words[0] == "LAYER":
                layer = words[1]
                shapes.setdefault(layer, [])
            elif inside and words[0] == "RECT":
                shapes[layer].append(tuple(round(float(word), 4) for word in words[1:5]))
    raise ValueError(f"{path}: no closed OBS section")


def pin_text(pin):
    shapes = " ".join(f"{layer} ({' '.join(f'{value:g}' for value in rect)})" for layer, rect in sorted(pin["shapes"]))
    return f"{pin['direction']} {pin['use'].lower()} {shapes}"


def edge_order(pins):
    """Signal pins west to east"""
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]]
    return sorted(signals, key=lambda name: (min(rect[0] for _, rect in pins[name]["shapes"]), name))


def compare_abstracts(before, after, names, out):
    faults = []
    size_before, pins_before, _ = lef_macro(before)
    size_after, pins_after, _ = lef_macro(after)
    if not pins_before or not pins_after:
        raise ValueError("an abstract without pins")
    out.append("Abstract pins")
    if size_before != size_after:
        faults.append(f"outline {size_before[0]} x {size_before[1]} um in {names[0]}, "
                      f"{size_after[0]} x {size_after[1]} um in {names[1]}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after or name not in pins_before:
            faults.append(f"pin {name} only in {names[0] if name in pins_before else names[1]}")
        elif pin_text(pins_before[name]) != pin_text(pins_after[name]):
            faults.append(f"pin {name}: {pin_text(pins_before[name])} in {names[0]}, "
                          f"{pin_text(pins_after[name])} in {names[1]}")
    order_before = edge_order(pins_before)
    order_after = edge_order(pins_after)
    if order_before != order_after:
        place = next((index for index, pair in enumerate(zip(order_before, order_after)) if pair[0] != pair[1]),
                     min(len(order_before), len(order_after)))
        found = [order[place] if place < len(order) else "no pin" for order in (order_before, order_after)]
        faults.append(f"pin order west to east differs first at place {place}: {found[0]} in {names[0]}, "
                      f"{found[1]} in {names[1]}")
    for fault in faults:
        out.append(f"  fault  {fault}")
    counts = []
    for pins in (pins_before, pins_after):
        supplies = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
        counts.append(f"{len(pins) - supplies} signal and {supplies} supply pins")
    out.append(f"  {counts[0]} in {names[0]}, {counts[1]} in {names[1]}: "
               + ("name, direction, use, layer and shapes equal" if not faults else f"{len(faults)} differences"))

    out.append("")
    out.append("Abstract obstructions")
    obstructions_before = obstruction_shapes(before)
    obstructions_after = obstruction_shapes(after)
    changed = 0
    for layer in sorted(set(obstructions_before) | set(obstructions_after), key=lambda name: (len(name), name)):
        shapes_before = sorted(obstructions_before.get(layer, []))
        shapes_after = sorted(obstructions_after.get(layer, []))
        if shapes_before == shapes_after:
            out.append(f"  {layer:4} same, {len(shapes_after)} rectangle{'s' * (len(shapes_after) != 1)}")
            continue
        changed += 1
        lost = [shape for shape in shapes_before if shape not in shapes_after]
        gained = [shape for shape in shapes_after if shape not in shapes_before]
        out.append(f"  {layer:4} differs, {len(shapes_before)} rectangles in {names[0]}, {len(shapes_after)} in "
                   f"{names[1]}, {len(lost)} gone and {len(gained)} new, such as {(gained or lost)[0]}")
    return faults, changed


def release_figures(directory, cell, corners, name, replaced=None):
    """Port figures of every corner's model of one set of views, with a corner's model taken from elsewhere
    where replaced names it"""
    figures = {}
    sdc = os.path.join(directory, f"{cell}.sdc")
    for corner in corners:
        path = (replaced or {}).get(corner) or os.path.join(directory, f"{cell}_{corner}.lib")
        model = LibertyModel(path)
        if model.name != f"{cell}_{corner}":
            raise ValueError(f"{name}: library {model.name} where {cell}_{corner} belongs")
        clocks = [name for name, pin in model.pins.items() if pin["attributes"].get("clock") == "true"]
        loads = sdc_summary(sdc, list(model.pins), clocks)[2]
        figures[corner] = port_figures(model, loads)
    return figures


def worst_figure(figures, corners, kind, ports, largest):
    """Worst value of one kind over the given ports and corners, as (value, port, corner)"""
    found = [(figures[corner][kind][port][0], port, corner)
             for corner in corners for port in ports if port in figures[corner][kind]]
    if not found:
        return None
    return (max if largest else min)(found)


def timing_rows(before, after, names, pins, corners):
    """Rows of (group, figure, before, after) with a fault list for sections missing in one release"""
    faults = []
    rows = []
    for group, patterns in PORT_GROUPS:
        members = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not members:
            faults.append(f"port group {group}: no pins")
            continue
        for figure, kind, figure_corners, largest in (
                ("input setup", "setup", corners, True),
                ("input hold", "hold", corners, True),
                (f"clock to output max {LATE_CORNER}", "output_max", [LATE_CORNER], True),
                (f"clock to output min {EARLY_CORNER}", "output_min", [EARLY_CORNER], False)):
            values = [worst_figure(figures, figure_corners, kind, members, largest) for figures in (before, after)]
            if values == [None, None]:
                continue
            if None in values:
                faults.append(f"{group} {figure}: no arcs in {names[values.index(None)]}")
            rows.append((group, figure, *values))

    for figure, kind, corner in ((f"max {LATE_CORNER}", "through_max", LATE_CORNER),
                                 (f"min {EARLY_CORNER}", "through_min", EARLY_CORNER)):
        pairs = sorted(set(before[corner][kind]) | set(after[corner][kind]),
                       key=lambda pair: (pair not in NAMED_ARCS, pair))
        for pair in NAMED_ARCS:
            if pair not in pairs:
                pairs.append(pair)
        for pair in pairs:
            values = [(figures[corner][kind][pair], pair[1], corner) if pair in figures[corner][kind] else None
                      for figures in (before, after)]
            if None in values:
                missing = [names[index] for index, value in enumerate(values) if value is None]
                faults.append(f"{pair[0]} to {pair[1]} {figure}: no arc in {' and '.join(missing)}")
            rows.append((pair[0], f"to {pair[1]} {figure}", *values))
    return rows, faults


def port_group(port):
    return next((group for group, patterns in PORT_GROUPS
                 if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), "other")


def gate_delays(directory, corners):
    """Delay of each port gate on the reset pin, in ps, by corner and port, from the layout timing of one set
    of views"""
    delays = {}
    for corner in corners:
        with open(os.path.join(directory, "logs", f"layout_{corner}.txt")) as report:
            for line in report:
                words = line.split()
                if len(words) == 4 and words[0] == "gate_delay":
                    delays[(corner, words[2])] = float(words[1])
    return delays


def clock_rule_figures(before, after, names, corners, shifts, delays, tolerance):
    """Every arc figure of both sides with its allowance, which is the change in its clock's mean arrival at
    its corner and the tolerance. The figures from the reset pin are marked as not judged."""
    faults = []
    figures = []
    for corner in corners:
        for figure, kind in (("input setup", "setup"), ("input hold", "hold"),
                             ("clock to output max", "output_max"), ("clock to output min", "output_min")):
            sides = [side[corner][kind] for side in (before, after)]
            for port in sorted(set(sides[0]) | set(sides[1])):
                if port not in sides[0] or port not in sides[1]:
                    faults.append(f"{port} {figure} {corner}: no arc in {names[0 if port in sides[1] else 1]}")
                    continue
                clocks = [side[port][1] for side in sides]
                if clocks[0] != clocks[1]:
                    faults.append(f"{port} {figure} {corner}: related to {clocks[0]} in {names[0]}, "
                                  f"{clocks[1]} in {names[1]}")
                growth = delays.get((corner, port), 0.0) if kind.startswith("output") else 0.0
                figures.append({"group": port_group(port), "figure": figure, "corner": corner, "port": port,
                                "values": [side[port][0] for side in sides], "clock": clocks[1],
                                "judged": port != GATED_RESET, "growth": growth})
        for figure, kind in (("max", "through_max"), ("min", "through_min")):
            sides = [side[corner][kind] for side in (before, after)]
            for pair in sorted(set(sides[0]) | set(sides[1])):
                if pair not in sides[0] or pair not in sides[1]:
                    faults.append(f"{pair[0]} to {pair[1]} {figure} {corner}: no arc in "
                                  f"{names[0 if pair in sides[1] else 1]}")
                    continue
                # An input-to-output arc follows the clock of its output.
                output = after[corner]["output_max"].get(pair[1])
                figures.append({"group": pair[0], "figure": f"to {pair[1]} {figure}", "corner": corner,
                                "port": pair[1], "values": [side[pair] for side in sides],
                                "clock": output[1] if output else None,
                                "judged": pair[0] != GATED_RESET, "growth": 0.0})
    for entry in figures:
        entry["change"] = entry["values"][1] - entry["values"][0]
        shift = shifts.get((entry["corner"], entry["clock"]), 0.0)
        entry["allowance"] = abs(shift) + tolerance
        # room left within the allowance, in the direction the figure moved
        limit = entry["allowance"] + (entry["growth"] if entry["change"] > 0 else 0.0)
        entry["margin"] = limit - abs(entry["change"])
    return figures, faults


def allowance_text(entry):
    if not entry["judged"]:
        return "not judged"
    if entry["growth"]:
        return f"-{entry['allowance']:.1f}/+{entry['allowance'] + entry['growth']:.1f}"
    return f"+-{entry['allowance']:.1f}"


def clock_rule_rows(figures, names, out):
    """The figure nearest its allowance in every group, figure and corner, the reset pin's figures side by
    side, and a fault for every figure beyond its allowance"""
    width = max(8, *map(len, names))
    out.append("")
    out.append("Timing models, in ps, read at ideal port slews and the constraints' output load, without derate.")
    out.append("Each figure of every port at every corner may move by its clock's change in mean arrival and the")
    out.append(f"tolerance, and the clock-to-output figures of {' and '.join(GATED_PORTS)} may also grow by their")
    out.append("gate's delay. A row shows the figure nearest its allowance in its group.")
    out.append(f"  {'group':18} {'figure':26} {'corner':6} {names[0]:>{width}} {names[1]:>{width}} {'diff':>7} "
               f"{'allowed':>11}  port")
    nearest = {}
    counts = collections.Counter()
    for entry in figures:
        if entry["judged"]:
            key = (entry["group"], entry["figure"], entry["corner"])
            counts[key] += 1
            if key not in nearest or entry["margin"] < nearest[key]["margin"]:
                nearest[key] = entry
    order = {group: index for index, (group, _) in enumerate(PORT_GROUPS)}
    for key in sorted(nearest, key=lambda key: (order.get(key[0], len(order)), key[1], key[2])):
        out.append(clock_rule_line(nearest[key], width) + (f", nearest of {counts[key]}" if counts[key] > 1 else ""))
    out.append("")
    out.append(f"Figures of the arcs from {GATED_RESET}, not judged.")
    for entry in figures:
        if not entry["judged"]:
            out.append(clock_rule_line(entry, width))
    faults = [f"{entry['group']} {entry['figure']} {entry['corner']} {entry['port']}: {entry['values'][0]:.1f} "
              f"to {entry['values'][1]:.1f} ps ({entry['change']:+.1f}), allowed {allowance_text(entry)} "
              f"on {entry['clock'] or 'no clock'}"
              for entry in figures if entry["judged"] and entry["margin"] < 0]
    for fault in faults:
        out.append(f"  fault  {fault}")
    return faults


def clock_rule_line(entry, width):
    difference = entry["change"]
    shown = f"{difference:+7.1f}" if abs(difference) >= SAME else f"{'0.0':>7}"
    return (f"  {entry['group']:18} {entry['figure']:26} {entry['corner']:6} {entry['values'][0]:{width}.1f} "
            f"{entry['values'][1]:{width}.1f} {shown} {allowance_text(entry):>11}  {entry['port']}")


def mean_arrivals(path):
    """Mean clock arrival at the registers, in ps, and the register count, by corner and clock"""
    arrivals = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 5 and words[0] == "mean":
                if int(words[4]) < 1:
                    raise ValueError(f"{path}: no registers for {words[2]} at {words[1]}")
                arrivals[(words[1], words[2])] = (float(words[3]), int(words[4]))
            elif words:
                raise ValueError(f"{path}: cannot read {line.strip()}")
    return arrivals


def arrival_rows(paths, names, corners, clocks, limit, out, failing=False):
    """Mean arrivals of both sides, with those that moved more than the limit flagged, or failed where
    failing is set, and those missing as faults"""
    arrivals = [mean_arrivals(path) for path in paths]
    faults = []
    flags = []
    width = max(8, *map(len, names))
    out.append("")
    out.append(f"Mean clock arrival at the registers, in ps, from each side's netlist and SPEF, "
               f"{'failing' if failing else 'flagged'} where the two differ by more than {limit:g} ps.")
    out.append(f"  {'clock':10} {'corner':6} {names[0]:>{width}} {names[1]:>{width}} {'diff':>7}  registers")
    for clock in clocks:
        for corner in corners:
            values = [side.get((corner, clock)) for side in arrivals]
            missing = [names[index] for index, value in enumerate(values) if value is None]
            if missing:
                faults.append(f"{clock} {corner} mean arrival: none in {' and '.join(missing)}")
            shown = [f"{value[0]:{width}.1f}" if value else f"{'none':>{width}}" for value in values]
            note = ""
            if not missing:
                difference = values[1][0] - values[0][0]
                shown.append(f"{difference:+7.1f}")
                counts = [value[1] for value in values]
                note = (f"{counts[0]}" if counts[0] == counts[1]
                        else f"{counts[0]} in {names[0]}, {counts[1]} in {names[1]}")
                if abs(difference) > limit:
                    flags.append(f"{clock} {corner} mean arrival {abs(difference):.1f} ps "
                                 f"{'later' if difference > 0 else 'earlier'} in {names[1]} than in {names[0]}")
                    note += f", beyond {limit:g} ps"
            else:
                shown.append(f"{'':7}")
            out.append(f"  {clock:10} {corner:6} {' '.join(shown)}  {note}".rstrip())
    for flag in flags:
        out.append(f"  {'fault ' if failing else 'flag  '} {flag}")
    for fault in faults:
        out.append(f"  fault  {fault}")
    compared = len(clocks) * len(corners) - len(faults)
    return flags, faults, compared


def arc_changes(before, after, names, corners):
    """Every arc of both sides with its change, by port group and corner. An arc in one side only, or related
    to another clock, is a fault."""
    faults = []
    arcs = []
    for corner in corners:
        for figure, kind in (("setup", "setup"), ("hold", "hold"), ("clock to output max", "output_max"),
                             ("clock to output min", "output_min")):
            sides = [side[corner][kind] for side in (before, after)]
            for port in sorted(set(sides[0]) | set(sides[1])):
                if port not in sides[0] or port not in sides[1]:
                    faults.append(f"{port} {figure} {corner}: no arc in {names[0 if port in sides[1] else 1]}")
                    continue
                clocks = [side[port][1] for side in sides]
                if clocks[0] != clocks[1]:
                    faults.append(f"{port} {figure} {corner}: related to {clocks[0]} in {names[0]}, "
                                  f"{clocks[1]} in {names[1]}")
                arcs.append({"group": port_group(port), "corner": corner, "arc": f"{figure} {port}",
                             "values": [side[port][0] for side in sides], "clock": clocks[1]})
        for figure, kind in (("max", "through_max"), ("min", "through_min")):
            sides = [side[corner][kind] for side in (before, after)]
            for pair in sorted(set(sides[0]) | set(sides[1])):
                if pair not in sides[0] or pair not in sides[1]:
                    faults.append(f"{pair[0]} to {pair[1]} {figure} {corner}: no arc in "
                                  f"{names[0 if pair in sides[1] else 1]}")
                    continue
                arcs.append({"group": port_group(pair[0]), "corner": corner,
                             "arc": f"{pair[0]} to {pair[1]} {figure}", "values": [side[pair] for side in sides],
                             "clock": ""})
        # clock insertion of each clock port, latest and earliest
        sides = [side[corner]["insertion"] for side in (before, after)]
        for port in sorted(set(sides[0]) | set(sides[1])):
            for edge, figure in ((1, "insertion max"), (0, "insertion min")):
                values = [side.get(port, [None, None])[edge] for side in sides]
                if None in values:
                    faults.append(f"{port} {figure} {corner}: no arc in {names[values.index(None)]}")
                    continue
                arcs.append({"group": "clocks", "corner": corner, "arc": f"{figure} {port}", "values": values,
                             "clock": port})
    for arc in arcs:
        arc["change"] = arc["values"][1] - arc["values"][0]
    return arcs, faults


def arc_change_rows(arcs, names, out):
    """Count, mean change and largest change of the arcs of every port group at every corner"""
    out.append("")
    out.append("Timing models, in ps, read at ideal port slews and the constraints' output load, without derate.")
    out.append(f"Change of every arc from {names[0]} to {names[1]}, by port group and corner, shown and not judged.")
    out.append(f"  {'group':18} {'corner':6} {'arcs':>5} {'mean':>7} {'largest':>8}  arc")
    groups = collections.defaultdict(list)
    for arc in arcs:
        groups[(arc["group"], arc["corner"])].append(arc)
    order = {group: index for index, (group, _) in enumerate(PORT_GROUPS + [("clocks", [])])}
    corners = list(dict.fromkeys(arc["corner"] for arc in arcs))
    for key in sorted(groups, key=lambda key: (order.get(key[0], len(order)), corners.index(key[1]))):
        members = groups[key]
        mean = sum(arc["change"] for arc in members) / len(members)
        largest = max(members, key=lambda arc: abs(arc["change"]))
        values = " to ".join(f"{value:.1f}" for value in largest["values"])
        shown = [f"{value:+{width}.1f}" if abs(value) >= SAME else f"{'0.0':>{width}}"
                 for value, width in ((mean, 7), (largest["change"], 8))]
        out.append(f"  {key[0]:18} {key[1]:6} {len(members):5} {' '.join(shown)}  {largest['arc']} ({values})")


def group_section(before, after, names, pins, corners, out):
    """The worst figure of every port group side by side"""
    rows, faults = timing_rows(before, after, names, pins, corners)
    out.append("")
    out.append("Timing models, in ps, read at ideal port slews and the constraints' output load, without derate.")
    out.append("Setup and hold are the worst over all corners, and each figure names its port and corner.")
    width = max(8, *map(len, names))
    out.append(f"  {'group':18} {'figure':26} {names[0]:>{width}} {names[1]:>{width}} {'diff':>7}  port and corner")
    changed = 0
    for group, figure, value_before, value_after in rows:
        shown = [f"{value[0]:{width}.1f}" if value else f"{'none':>{width}}" for value in (value_before, value_after)]
        if value_before and value_after:
            difference = value_after[0] - value_before[0]
            changed += abs(difference) >= SAME
            shown.append(f"{difference:+7.1f}" if abs(difference) >= SAME else f"{'0.0':>7}")
        else:
            shown.append(f"{'':7}")
        where = [f"{value[1]} {value[2]}" for value in (value_before, value_after) if value]
        note = where[0] if len(set(where)) == 1 else f"{where[0]} in {names[0]}, {where[-1]} in {names[1]}"
        out.append(f"  {group:18} {figure:26} {' '.join(shown)}  {note}")
    for fault in faults:
        out.append(f"  fault  {fault}")
    return faults, f"{changed} of {len(rows)} timing figures changed, "


def clock_rule_section(options, before, after, out):
    """Every figure judged by the clock rule, with the gate delays that it takes"""
    names = options.names
    arrivals = [mean_arrivals(path) for path in options.arrivals]
    shifts = {key: arrivals[1][key][0] - arrivals[0][key][0] for key in arrivals[0] if key in arrivals[1]}
    delays = gate_delays(options.after, options.corners)
    figures, faults = clock_rule_figures(before, after, names, options.corners, shifts, delays, options.clock_rule)
    out.append("")
    out.append(f"Port gate delays of {names[1]}, in ps: "
               + (", ".join(f"{port} {corner} {delay:.1f}" for (corner, port), delay in sorted(delays.items()))
                  or "none"))
    for port in GATED_PORTS:
        missing = [corner for corner in options.corners if (corner, port) not in delays]
        if missing:
            out.append(f"  note   no gate delay of {port} at {' '.join(missing)}, so its figures may not grow")
    beyond = clock_rule_rows(figures, names, out)
    for fault in faults:
        out.append(f"  fault  {fault}")
    if options.arc_list:
        with open(options.arc_list, "w") as listing:
            listing.write(f"group,figure,corner,port,{names[0]},{names[1]},diff,allowed,clock\n")
            for entry in figures:
                listing.write(f"{entry['group']},{entry['figure']},{entry['corner']},{entry['port']},"
                              f"{entry['values'][0]:.2f},{entry['values'][1]:.2f},{entry['change']:+.2f},"
                              f"{allowance_text(entry)},{entry['clock'] or ''}\n")
    judged = sum(1 for entry in figures if entry["judged"])
    reset_changed = sum(1 for entry in figures if not entry["judged"] and abs(entry["change"]) >= SAME)
    note = (f"{judged - len(beyond)} of {judged} arc figures within their allowance, "
            f"{reset_changed} of {len(figures) - judged} from {GATED_RESET} changed, ")
    return faults + beyond, note


def arrival_rule_section(options, before, after, out):
    """Every arc's change summarized by port group, with the list of all arcs where asked for"""
    names = options.names
    arcs, faults = arc_changes(before, after, names, options.corners)
    if not arcs:
        raise ValueError("no arcs in either model")
    arc_change_rows(arcs, names, out)
    for fault in faults:
        out.append(f"  fault  {fault}")
    if options.arc_list:
        with open(options.arc_list, "w") as listing:
            listing.write(f"group,arc,corner,{names[0]},{names[1]},diff,clock\n")
            for arc in arcs:
                listing.write(f"{arc['group']},{arc['arc']},{arc['corner']},{arc['values'][0]:.2f},"
                              f"{arc['values'][1]:.2f},{arc['change']:+.2f},{arc['clock']}\n")
    largest = max(arcs, key=lambda arc: abs(arc["change"]))
    changed = sum(1 for arc in arcs if abs(arc["change"]) >= SAME)
    note = (f"{changed} of {len(arcs)} arc figures changed, the most {largest['arc']} {largest['corner']} "
            f"by {largest['change']:+.1f} ps, ")
    return faults, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="cell name of each side's views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--names", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--before", required=True, help="views folder of the earlier release")
    parser.add_argument("--after", required=True, help="views folder of the later release")
    parser.add_argument("--after-lef", help="abstract to take in place of the later release's own")
    parser.add_argument("--arrivals", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="mean clock arrivals of each side, as the arrival session writes them")
    parser.add_argument("--arrival-clocks", nargs="+", default=["core_clk", "axil_clk"])
    parser.add_argument("--arrival-limit", type=float, default=10.0,
                        help="difference in ps beyond which a mean arrival is flagged")
    parser.add_argument("--after-lib", nargs=2, metavar=("CORNER", "FILE"),
                        help="timing model to take in place of the later release's own at one corner")
    parser.add_argument("--clock-rule", type=float, metavar="TOLERANCE",
                        help="judge every arc figure against its clock's change in mean arrival, with this many "
                             "ps more, and the gated ports' clock-to-output figures also against their gate")
    parser.add_argument("--arc-list", help="file for every judged figure with its allowance, or with the "
                                           "arrival rule every arc with its change")
    parser.add_argument("--arrival-rule", type=float, metavar="LIMIT",
                        help="fail any mean clock arrival that moves by more than this many ps, and summarize "
                             "the change of every arc by port group without judging it")
    options = parser.parse_args()
    for corner in (LATE_CORNER, EARLY_CORNER):
        if corner not in options.corners:
            raise ValueError(f"corner {corner} is needed")
    if options.clock_rule is not None and not options.arrivals:
        raise ValueError("the clock rule needs the mean arrivals of both sides")
    if options.arrival_rule is not None:
        if not options.arrivals:
            raise ValueError("the arrival rule needs the mean arrivals of both sides")
        if options.clock_rule is not None:
            raise ValueError("the clock rule and the arrival rule cannot both judge the arcs")
    names = options.names

    out = [f"Views of {names[1]} ({options.after}) against {names[0]} ({options.before})", ""]
    cells = options.cells
    lef_before = os.path.join(options.before, f"{cells[0]}.lef")
    lef_after = options.after_lef or os.path.join(options.after, f"{cells[1]}.lef")
    pin_faults, obstruction_changes = compare_abstracts(lef_before, lef_after, names, out)

    before = release_figures(options.before, cells[0], options.corners, names[0])
    after = release_figures(options.after, cells[1], options.corners, names[1],
                            dict([options.after_lib]) if options.after_lib else None)

    # Arrivals beyond the limit are flagged for the integration notes and do
    # not fail the comparison, except under the arrival rule.
    arrival_out = []
    arrival_note = ""
    arrival_faults = []
    if options.arrivals:
        failing = options.arrival_rule is not None
        limit = options.arrival_rule if failing else options.arrival_limit
        flags, arrival_faults, compared = arrival_rows(options.arrivals, names, options.corners,
                                                       options.arrival_clocks, limit, arrival_out, failing)
        arrival_note = f"{len(flags)} of {compared} mean clock arrivals beyond {limit:g} ps" \
            + (" (flagged), " if flags and not failing else ", ")
        if failing:
            arrival_faults = flags + arrival_faults

    if options.clock_rule is not None:
        out += arrival_out
        timing_faults, timing_note = clock_rule_section(options, before, after, out)
    elif options.arrival_rule is not None:
        out += arrival_out
        timing_faults, timing_note = arrival_rule_section(options, before, after, out)
    else:
        pins = set(LibertyModel(os.path.join(options.after, f"{cells[1]}_{LATE_CORNER}.lib")).pins)
        timing_faults, timing_note = group_section(before, after, names, pins, options.corners, out)
        out += arrival_out

    faults = pin_faults + timing_faults + arrival_faults
    out.append("")
    out.append(f"compare  pins {'equal' if not pin_faults else f'differ ({len(pin_faults)})'}, "
               f"obstructions differ on {obstruction_changes} layers, {timing_note}"
               f"{arrival_note}{'pass' if not faults else f'{len(faults)} faults'}")
    print("\n".join(out))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"compare  cannot compare: {error}")
        sys.exit(2)
