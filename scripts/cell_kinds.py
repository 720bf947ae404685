#!/usr/bin/env python3
"""Cells of a final layout by kind, against the synthesized netlist"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import NetlistError, instances

KINDS = (
    "synthesized logic",
    "SRAMs",
    "taps and row ends",
    "tie cells",
    "clock tree",
    "timing repair",
    "hold repair",
    "scan",
    "port buffers",
    "other",
    "fillers and decaps",
)

# Cells that the layout adds are told by the names that the flow and the
# repairs give them, each with the masters that it may use.
BUFFER = r"(BUF|INV|CKINVDC|HB)\w+"
ADDED = [
    (r"clkbuf_\w+", BUFFER, "clock tree", None),
    (r"(core_clk|axil_clk)_root\d*", BUFFER, "clock tree", "port root buffers"),
    (r"axil_clk_delay\d*", r"BUF\w+", "clock tree", "axil_clk delay chain"),
    (r"sram_clock\d*", r"BUF\w+", "clock tree", "SRAM clock buffers"),
    (r"sram_clock_delay\d*", r"BUF\w+", "clock tree", "SRAM clock delay buffers"),
    (r"rebuffer\d+", BUFFER, "timing repair", "rebuffering"),
    (r"split\d+", BUFFER, "timing repair", "load splits"),
    (r"remap\d+", r"\w+_ASAP7_75t_\w+", "timing repair", "remapped gates"),
    (r"fanout\d+", BUFFER, "timing repair", "fanout buffers"),
    (r"load_slew\d+", BUFFER, "timing repair", "slew buffers"),
    (r"hold\d+", BUFFER, "hold repair", "hold buffers"),
    (r"removal_delay\d+", r"BUF\w+", "hold repair", "removal delays on synchronizer clears"),
    (r"scan_en_root\d*", r"BUF\w+", "scan", "scan_en root buffer"),
    (r"input\d+", r"BUF\w+", "port buffers", "input buffers"),
    (r"output\d+", r"BUF\w+", "port buffers", "output buffers"),
    (r"port_buffer\d*", r"BUF\w+", "port buffers", "input buffers of the ECO"),
    (r"reset_feed_\d+", r"BUF\w+", "port buffers", "reset feed buffers"),
    (r"reset_bypass_\d+", r"INV\w+", "port buffers", "reset bypass inverters"),
]
ADDED = [(re.compile(name), re.compile(master), kind, detail) for name, master, kind, detail in ADDED]

# Cells that fit none of the kinds above but are known, with the reason.
# Every one of them is listed under "other".
EXPLAINED = [
    (r"reset_gate_\w+", r"AND\w+", "pin reset gates on core_rst_n"),
]
EXPLAINED = [(re.compile(name), re.compile(master), reason) for name, master, reason in EXPLAINED]

# Repair buffers on the scan enable tree or on a chain count as scan.
REPAIRS = ("timing repair", "hold repair")

SRAM = re.compile(r"fakeram\w+")
TAP = re.compile(r"TAPCELL_ASAP7_75t_\w+")
TIE = re.compile(r"TIE(HI|LO)x\w+")
FILLER = re.compile(r"(FILLER|DECAP)\w*")
SYNTH_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
SCAN_FLOP = re.compile(r"SDFHx(\d)_ASAP7_75t_(\w+)")
CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCKS = ("core_clk", "axil_clk")


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """components, their declared count, and the connections of every net"""
    components = {}
    declared = None
    pins = defaultdict(list)
    section = None
    statement = []
    collecting = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "COMPONENTS"
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    break
                section = None
                continue

            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise LayoutError(f"{path}: cannot read component '{' '.join(statement)}'")
                name = unescape(statement[1])
                source = statement[statement.index("SOURCE") + 1] if "SOURCE" in statement else ""
                if name in components:
                    raise LayoutError(f"{path}: component {name} placed twice")
                components[name] = (statement[2], source)
                statement = []
                continue

            # Only the connections of a net are read, up to its first
            # property, so the routes are skipped.
            if words[0] == "-":
                net = unescape(words[1])
                words = words[2:]
                collecting = True
            if not collecting:
                continue
            text = " ".join(words)
            cut = min((text.find(mark) for mark in ("+", ";") if mark in text), default=-1)
            if cut >= 0:
                text = text[:cut]
                collecting = False
            for owner, pin in CONNECTION.findall(text):
                pins[net].append((unescape(owner), unescape(pin)))
    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    return components, declared, pins


def read_synthesized(path):
    """master of every synthesized cell, and the cells that drive scan_out"""
    cells = {}
    for master, name in instances(path):
        if name in cells:
            raise NetlistError(f"{path}: {name} twice")
        cells[name] = master
    with open(path) as netlist:
        text = netlist.read()
    scan_out_drivers = set()
    for match in re.finditer(r"(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^;]*?)\)\s*;", text):
        if re.search(r"\.\w+\s*\(\s*scan_out\[\d+\]\s*\)", match.group(2)):
            scan_out_drivers.add(match.group(1).lstrip("\\"))
    return cells, scan_out_drivers


class Connectivity:
    def __init__(self, components, pins):
        self.components = components
        self.nets = pins
        self.pin_net = {}
        for net, connections in pins.items():
            for owner, pin in connections:
                if owner != "PIN":
                    self.pin_net[(owner, pin)] = net

    def master(self, name):
        return self.components[name][0]

    def is_buffer(self, name):
        return name in self.components and re.match(BUFFER, self.master(name))

    def port_net(self, port):
        for net, connections in self.nets.items():
            if ("PIN", port) in connections:
                return net
        return None

    def forward(self, start, through):
        """cells reached from a net through cells whose (input, output) pins are given"""
        reached = {}
        nets = [start]
        seen = {start}
        while nets:
            following = []
            for net in nets:
                for owner, pin in self.nets.get(net, ()):
                    if owner == "PIN" or owner in reached or owner not in self.components:
                        continue
                    for pattern, input_pin, output_pin in through:
                        if pin == input_pin and re.match(pattern, self.master(owner)):
                            reached[owner] = net
                            output = self.pin_net.get((owner, output_pin))
                            if output and output not in seen:
                                seen.add(output)
                                following.append(output)
                            break
            nets = following
        return reached

    def only_scan_loads(self, net, memo):
        """every load of the net, through buffers, is a scan input or scan_out"""
        if net in memo:
            return memo[net]
        memo[net] = False
        answer = True
        for owner, pin in self.nets.get(net, ()):
            if owner == "PIN":
                answer = answer and pin.startswith("scan_out[")
            elif pin == "SI":
                continue
            elif self.is_buffer(owner) and pin == "A":
                output = self.pin_net.get((owner, "Y"))
                answer = answer and output is not None and self.only_scan_loads(output, memo)
            elif self.is_buffer(owner) and pin == "Y":
                continue
            else:
                answer = False
            if not answer:
                break
        memo[net] = answer
        return answer

    def chain_buffers(self):
        """buffers that feed only scan inputs, walked back from every SI pin"""
        found = set()
        memo = {}
        for (owner, pin), net in list(self.pin_net.items()):
            if pin != "SI":
                continue
            while True:
                drivers = [cell for cell, cell_pin in self.nets.get(net, ()) if cell_pin == "Y" and self.is_buffer(cell)]
                if len(drivers) != 1 or drivers[0] in found or not self.only_scan_loads(net, memo):
                    break
                found.add(drivers[0])
                net = self.pin_net.get((drivers[0], "A"))
                if net is None:
                    break
        return found


def classify(components, synthesized, connectivity):
    """kind and detail of every component, and the names that fit no kind"""
    kinds = {}
    unknown = []

    for name, (master, source) in components.items():
        if SRAM.fullmatch(master):
            kind = ("SRAMs", None) if name in synthesized else None
        elif TAP.fullmatch(master):
            if name.startswith("PHY_EDGE_ROW_"):
                kind = ("taps and row ends", "row ends")
            elif name.startswith("TAP_TAPCELL_ROW_"):
                kind = ("taps and row ends", "taps")
            else:
                kind = None
        elif FILLER.fullmatch(master):
            kind = ("fillers and decaps", master.split("_")[0]) if name.startswith("FILLER_") else None
        elif TIE.fullmatch(master):
            # The repair gives each load a tie of its own, named after the load.
            stem = re.sub(r"_\d+$", "", name)
            if name in synthesized:
                kind = ("tie cells", "from synthesis")
            elif re.fullmatch(r"reset_tie_\w+_\d+", name):
                kind = ("tie cells", "reset inputs tied behind pin gates")
            elif source == "TIMING" and stem != name and stem in components:
                kind = ("tie cells", "one per load, from the repairs")
            else:
                kind = None
        elif name in synthesized:
            origin = synthesized[name]
            swapped = SYNTH_FLOP.fullmatch(origin) and SCAN_FLOP.fullmatch(master)
            if swapped:
                kind = ("scan", "flops swapped in")
            elif master == origin:
                kind = ("synthesized logic", "unchanged")
            elif CELL.fullmatch(master) and CELL.fullmatch(origin) and \
                    CELL.fullmatch(master).group(1) == CELL.fullmatch(origin).group(1):
                kind = ("synthesized logic", "resized, threshold only")
            else:
                kind = ("synthesized logic", "resized, drive strength")
        else:
            kind = None
            for pattern, master_pattern, added_kind, detail in ADDED:
                if pattern.fullmatch(name):
                    if master_pattern.fullmatch(master):
                        kind = (added_kind, detail)
                    break
            for pattern, master_pattern, reason in EXPLAINED:
                if kind is None and pattern.fullmatch(name) and master_pattern.fullmatch(master):
                    kind = ("other", reason)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            kinds[name] = kind

    # both clock trees, from their ports through buffers and clock gates
    clock_cells = {}
    for clock in CLOCKS:
        net = connectivity.port_net(clock)
        if net is None:
            continue
        tree = connectivity.forward(net, [(BUFFER, "A", "Y"), (r"ICG\w+", "CLK", "GCLK")])
        for name in tree:
            clock_cells[name] = clock
    for name, (kind, detail) in list(kinds.items()):
        if kind != "clock tree":
            continue
        if name not in clock_cells:
            unknown.append(f"{name} ({components[name][0]}) on neither clock tree")
            del kinds[name]
        elif detail is None:
            kinds[name] = (kind, f"{clock_cells[name]} tree buffers")
    for name, clock in clock_cells.items():
        if name in kinds and kinds[name][0] in REPAIRS:
            kinds[name] = ("clock tree", f"repair buffers on {clock}")

    # scan enable tree and chains
    enable_net = connectivity.port_net("scan_en")
    enable_tree = connectivity.forward(enable_net, [(BUFFER, "A", "Y")]) if enable_net else {}
    chains = connectivity.chain_buffers()
    for name, (kind, detail) in list(kinds.items()):
        if kind not in REPAIRS:
            continue
        if name in enable_tree:
            kinds[name] = ("scan", f"enable tree, {detail}")
        elif name in chains:
            kinds[name] = ("scan", f"chain, {detail}")
    return kinds, unknown


def table(level, def_path, netlist_path, components, synthesized, scan_out_drivers, kinds):
    counts = Counter(kind for kind, _ in kinds.values())
    details = defaultdict(Counter)
    for kind, detail in kinds.values():
        if detail:
            details[kind][detail] += 1

    lines = [f"{level}: {def_path} against {netlist_path}", ""]
    lines.append(f"{'kind':46} {'cells':>8}")
    for kind in KINDS:
        lines.append(f"{kind:46} {counts[kind]:8,}")
        for detail, count in sorted(details[kind].items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"  {detail:44} {count:8,}")
    lines.append(f"{'components in the DEF':46} {len(components):8,}")
    lines.append("")

    # from synthesized to placed
    standard = sum(1 for kind, _ in kinds.values() if kind not in ("SRAMs", "taps and row ends", "fillers and decaps"))
    synthesized_cells = {name for name, master in synthesized.items() if not SRAM.fullmatch(master)}
    kept = sum(1 for name in synthesized_cells if name in components)
    removed = synthesized_cells - set(components)
    by_scan = removed & scan_out_drivers
    lines.append(f"{'synthesized standard cells':46} {len(synthesized_cells):8,}")
    lines.append(f"  {'placed under their own names':44} {kept:8,}")
    lines.append(f"  {'removed by the scan stitching':44} {len(by_scan):8,}")
    lines.append(f"  {'removed by the repairs':44} {len(removed) - len(by_scan):8,}")
    lines.append(f"{'placed standard cells':46} {standard:8,}")
    lines.append(f"  {'added by the layout':44} {standard - kept:8,}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--level", default="willemite_cls")
    parser.add_argument("--table", help="file for the table")
    arguments = parser.parse_args()

    try:
        components, declared, pins = read_def(arguments.layout)
        synthesized, scan_out_drivers = read_synthesized(arguments.netlist)
    except (OSError, ValueError, LayoutError, NetlistError) as error:
        print(f"cell_kinds  cannot read the inputs: {error}")
        return 2

    kinds, unknown = classify(components, synthesized, Connectivity(components, pins))
    lines = table(arguments.level, arguments.layout, arguments.netlist, components, synthesized,
                  scan_out_drivers, kinds)

    faults = []
    if unknown:
        cells = "cell fits" if len(unknown) == 1 else "cells fit"
        faults.append(f"{len(unknown)} {cells} no kind, first {', '.join(unknown[:5])}")
    total = len(kinds)
    if total + len(unknown) != len(components) or len(components) != declared:
        faults.append(f"the DEF declares {declared:,} components and lists {len(components):,}, "
                      f"the kinds hold {total:,}")
    elif total != declared:
        faults.append(f"the kinds hold {total:,} of {declared:,} components")
    if faults:
        lines += [f"cell_kinds  {fault}" for fault in faults]
    else:
        lines.append(f"cell_kinds  {total:,} components in {len(KINDS)} kinds, as the DEF declares")

    # A failed count is written too, so that no earlier table is left behind.
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
