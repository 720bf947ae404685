#!/usr/bin/env python3
"""Clock gate of every SRAM macro, from the connections of a placed or final DEF"""

import re
import sys
from collections import defaultdict

SRAM_MASTERS = ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32")
SRAM_COUNT = 11
CLOCK_PORT = "core_clk"
TEST_PORT = "scan_en"

GATE = re.compile(r"ICG\w+")
BUFFER = re.compile(r"BUF\w+")
INVERTER = re.compile(r"(INV|CKINVDC)\w+")

# input and output that a trace passes through, by cell kind
THROUGH = {"buffer": ("A", "Y"), "inverter": ("A", "Y"), "gate": ("CLK", "GCLK")}


class LayoutError(Exception):
    pass


def read_lefs(paths):
    """direction of every pin of every macro"""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    if not directions:
        raise LayoutError(f"no macros in {' '.join(paths)}")
    return directions


def connections(words, net):
    """(owner, pin) pairs of a net statement up to its first property"""
    pairs = []
    index = 0
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index < 3:
            raise LayoutError(f"cannot read a connection of net {net}: {' '.join(words[index:end + 1])}")
        pairs.append((words[index + 1], words[index + 2]))
        index = end + 1
    if index < len(words) and words[index] not in ("+", ";"):
        raise LayoutError(f"cannot read net {net} at '{words[index]}'")
    return pairs


def read_def(path):
    """masters of the components, directions of the ports and the connections of every net

    Names are kept exactly as the DEF writes them, escapes included, so a
    component is found in NETS under the same name as in COMPONENTS.
    """
    masters = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    skipping = False
    declared = {}
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
                section = None
                continue

            # Routes are long and only the connections at the start of a
            # net are wanted, so the rest of its statement is skipped.
            if skipping:
                skipping = words[-1] != ";"
                continue
            statement += words
            if section == "NETS" and "+" in words:
                skipping = words[-1] != ";"
            elif statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise LayoutError(f"cannot read '{' '.join(statement[:8])}' in {section}")

            name = statement[1]
            if section == "COMPONENTS":
                if name in masters:
                    raise LayoutError(f"component {name} is placed twice")
                masters[name] = statement[2]
            elif section == "PINS":
                if "DIRECTION" in statement:
                    ports[name] = statement[statement.index("DIRECTION") + 1]
            else:
                if name in nets:
                    raise LayoutError(f"net {name} is written twice")
                nets[name] = connections(statement[2:], name)
            statement = []
    if statement or skipping:
        raise LayoutError(f"{path} ends inside a statement")
    for section, count in (("COMPONENTS", len(masters)), ("PINS", len(ports)), ("NETS", len(nets))):
        if declared.get(section) != count:
            raise LayoutError(f"{path} declares {declared.get(section)} {section} and {count} were read")
    return masters, ports, nets


class Layout:
    def __init__(self, masters, ports, nets, directions):
        self.masters = masters
        self.ports = ports
        self.nets = nets
        self.directions = directions
        self.net_of = {}
        for net, pairs in nets.items():
            for owner, pin in pairs:
                if owner != "PIN" and owner not in masters:
                    raise LayoutError(f"net {net} names {owner}, which is no component")
                if (owner, pin) in self.net_of:
                    raise LayoutError(f"{owner} {pin} is on nets {self.net_of[(owner, pin)]} and {net}")
                self.net_of[(owner, pin)] = net

    def kind(self, owner):
        master = self.masters.get(owner, "")
        if GATE.fullmatch(master):
            return "gate"
        if BUFFER.fullmatch(master):
            return "buffer"
        if INVERTER.fullmatch(master):
            return "inverter"
        return None

    def drives(self, owner, pin):
        if owner == "PIN":
            direction = self.ports.get(pin)
            if direction is None:
                raise LayoutError(f"port {pin} has no direction")
            return direction in ("INPUT", "INOUT")
        master = self.masters[owner]
        direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            raise LayoutError(f"no direction for pin {pin} of {master} ({owner}) in the LEFs")
        return direction in ("OUTPUT", "INOUT")

    def drivers(self, net):
        return [pair for pair in self.nets[net] if self.drives(*pair)]

    def loads(self, net):
        return [pair for pair in self.nets[net] if not self.drives(*pair)]

    def inverters(self, cells):
        return sum(self.kind(cell) == "inverter" for cell in cells)

    def trace(self, net, kinds):
        """driver at the end of a chain of the given cell kinds, and the cells passed

        Returns the source as (owner, pin), or None with the reason.
        """
        passed = []
        seen = set()
        while True:
            if net in seen:
                return None, f"net {net} is on a loop", passed
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers", passed
            owner, pin = drivers[0]
            kind = self.kind(owner) if owner != "PIN" else None
            if kind not in kinds or pin != THROUGH[kind][1]:
                return drivers[0], None, passed
            passed.append(owner)
            net = self.net_of.get((owner, THROUGH[kind][0]))
            if net is None:
                return None, f"{owner} {THROUGH[kind][0]} is on no net", passed


def name_of(pair):
    owner, pin = pair
    return f"port {pin}" if owner == "PIN" else f"{owner} {pin}"


def check_sram(layout, sram):
    """gate, enable, test input and driver of one macro, and what is wrong"""
    misses = []
    found = {"gate": "none", "enable": "-", "test": "-", "clock": "-", "driver": "-"}

    clock_net = layout.net_of.get((sram, "clk"))
    if clock_net is None:
        return found, ["clk is on no net"]
    drivers = layout.drivers(clock_net)
    if len(drivers) != 1:
        return found, [f"clk net {clock_net} has {len(drivers)} drivers"]

    # the gate itself, or one buffer after it with the gate's net to itself
    driver = drivers[0]
    gate = None
    if driver[0] != "PIN" and layout.kind(driver[0]) == "gate" and driver[1] == "GCLK":
        gate = driver[0]
        found["driver"] = "gate"
    elif driver[0] != "PIN" and layout.kind(driver[0]) == "buffer" and driver[1] == "Y":
        buffer = driver[0]
        found["driver"] = f"buffer {buffer}"
        input_net = layout.net_of.get((buffer, "A"))
        sources = layout.drivers(input_net) if input_net else []
        if len(sources) == 1 and sources[0][0] != "PIN" and layout.kind(sources[0][0]) == "gate" \
                and sources[0][1] == "GCLK":
            gate = sources[0][0]
            if sorted(layout.nets[input_net]) != sorted([sources[0], (buffer, "A")]):
                misses.append(f"GCLK net {input_net} of {gate} has more on it than {buffer}")
        else:
            source = ", ".join(name_of(pair) for pair in sources) or "nothing"
            misses.append(f"clk is driven by {buffer}, whose input comes from {source}, not by a clock gate")
    else:
        misses.append(f"clk is driven by {name_of(driver)}, not by a clock gate")
    loads = layout.loads(clock_net)
    if loads != [(sram, "clk")]:
        misses.append(f"clk net {clock_net} has {len(loads)} loads, not the macro alone")
    if gate is None:
        return found, misses
    found["gate"] = f"{gate} ({layout.masters[gate]})"

    # Enable and test input are traced through inverters as well as buffers,
    # because the placer's rebuffering of the scan_en tree uses inverter
    # pairs. The count of inverters must then be even, or equal on both sides.
    enable_net = layout.net_of.get((gate, "ENA"))
    chip_enable_net = layout.net_of.get((sram, "ce_in"))
    if enable_net is None or chip_enable_net is None:
        misses.append("ENA or ce_in is on no net")
    else:
        enable, reason, passed = layout.trace(enable_net, ("buffer", "inverter"))
        chip_enable, chip_reason, chip_passed = layout.trace(chip_enable_net, ("buffer", "inverter"))
        if enable is None or chip_enable is None:
            misses.append(f"ENA or ce_in cannot be traced, {reason or chip_reason}")
        elif enable != chip_enable:
            misses.append(f"ENA off the chip enable, ENA from {name_of(enable)}, ce_in from {name_of(chip_enable)}")
        elif layout.inverters(passed) % 2 != layout.inverters(chip_passed) % 2:
            misses.append(f"ENA off the chip enable, inverted against ce_in from {name_of(enable)}")
        else:
            source = name_of(enable)
            if enable[0] != "PIN":
                source += f" ({layout.masters[enable[0]]})"
            found["enable"] = f"{'on' if enable_net == chip_enable_net else 'beside'} ce_in, from {source}"

    test_net = layout.net_of.get((gate, "SE"))
    if test_net is None:
        misses.append("SE is on no net")
    else:
        test, reason, passed = layout.trace(test_net, ("buffer", "inverter"))
        if test is None:
            misses.append(f"SE cannot be traced, {reason}")
        elif test != ("PIN", TEST_PORT):
            misses.append(f"SE comes from {name_of(test)}, not from port {TEST_PORT}")
        elif layout.inverters(passed) % 2:
            misses.append(f"SE is {TEST_PORT} through {layout.inverters(passed)} inverters, so inverted")
        else:
            found["test"] = f"{TEST_PORT} through {len(passed)} cells"

    # clock pin on the core_clk tree, with an even count of inverters
    clock_in = layout.net_of.get((gate, "CLK"))
    if clock_in is None:
        misses.append("CLK is on no net")
    else:
        clock, reason, passed = layout.trace(clock_in, ("buffer", "inverter", "gate"))
        inverters = layout.inverters(passed)
        if clock is None:
            misses.append(f"CLK cannot be traced, {reason}")
        elif clock != ("PIN", CLOCK_PORT):
            misses.append(f"CLK comes from {name_of(clock)}, not from port {CLOCK_PORT}")
        elif inverters % 2:
            misses.append(f"CLK is {CLOCK_PORT} through {inverters} inverters, so inverted")
        else:
            found["clock"] = f"{CLOCK_PORT} through {len(passed)} cells"

    return found, misses


def main(def_path, lef_paths):
    try:
        directions = read_lefs(lef_paths)
        layout = Layout(*read_def(def_path), directions)
    except (OSError, ValueError, IndexError, LayoutError) as error:
        print(f"sram_clock_gates  cannot read the layout: {error}")
        return 2

    srams = sorted(name for name, master in layout.masters.items() if master in SRAM_MASTERS)
    if len(srams) != SRAM_COUNT:
        print(f"sram_clock_gates  {len(srams)} SRAMs in {def_path}, not {SRAM_COUNT}")
        return 1

    misses = []
    gates = {}
    try:
        for sram in srams:
            found, problems = check_sram(layout, sram)
            gate = found["gate"]
            if gate != "none":
                if gate in gates:
                    problems.append(f"gate {gate} also clocks {gates[gate]}")
                gates[gate] = sram
            print(f"{sram}: gate {gate}, enable {found['enable']}, test input {found['test']}, "
                  f"clock {found['clock']}, clk driven by {found['driver']}"
                  + "".join(f", MISS {problem}" for problem in problems))
            if problems:
                misses.append(f"{sram} {problems[0]}")
    except LayoutError as error:
        print(f"sram_clock_gates  cannot read the layout: {error}")
        return 2

    if misses:
        more = f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""
        print(f"sram_clock_gates  {len(misses)} of {SRAM_COUNT} SRAMs miss, {misses[0]}{more}")
        return 1
    print(f"sram_clock_gates  {SRAM_COUNT} SRAMs, each clocked by its own gate on {CLOCK_PORT}, "
          f"enabled by its chip enable and tested from {TEST_PORT}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: check_sram_clocks.py DEF LEF...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
