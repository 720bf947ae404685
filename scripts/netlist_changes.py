#!/usr/bin/env python3
"""Cells added, removed and changed between two flat gate-level netlists"""

import argparse
import bisect
import collections
import re
import sys

OUTPUT_PINS = "Y,YN,X,Z,ZN,Q,QN,Q_N,CON,SN,CO,COUT,SUM,GCLK,H,L,HI,LO,rd_out"
CLOCK_PINS = "CLK,clk,CK"
FUNCTION = re.compile(r"(.+?)(?:x(?:\d+p\d+|p\d+|\d+)f?)?_ASAP7_75t_\w+")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<integer>\d+)
  | (?P<mark>[(){}\[\]:;,.=\#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "wand", "wor", "supply0", "supply1", "reg")


class NetlistError(Exception):
    pass


# reading

def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", blank, text)
    return re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as netlist:
            self.text = strip_comments(netlist.read())
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = self.scan()
        self.token = None
        self.advance()

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(f"cannot read '{match.group(0)}'", match.start())
            yield kind, match.group(0), match.start()

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.token[2] if self.token else len(self.text)
        line = bisect.bisect_left(self.lines, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def advance(self):
        current = self.token
        self.token = next(self.tokens, None)
        return current

    def peek(self, *texts):
        return self.token is not None and self.token[1] in texts

    def expect(self, text):
        if not self.peek(text):
            found = self.token[1] if self.token else "the end of the file"
            self.fail(f"expected '{text}', found '{found}'")
        return self.advance()

    def identifier(self):
        if self.token is None or self.token[0] not in ("name", "escaped"):
            found = self.token[1] if self.token else "the end of the file"
            self.fail(f"expected a name, found '{found}'")
        return self.advance()[1].lstrip("\\")

    def integer(self):
        if self.token is None or self.token[0] != "integer":
            self.fail("expected a number")
        return int(self.advance()[1])

    def skip_balanced(self):
        self.expect("(")
        depth = 1
        while depth:
            if self.token is None:
                self.fail("unbalanced parentheses")
            text = self.advance()[1]
            depth += {"(": 1, ")": -1}.get(text, 0)

    def range(self):
        if not self.peek("["):
            return None
        self.advance()
        high = self.integer()
        low = high
        if self.peek(":"):
            self.advance()
            low = self.integer()
        self.expect("]")
        return high, low

    def expression(self):
        """a list of parts: ('bits', name, range or None) or ('constant', bits)"""
        if self.peek("{"):
            self.advance()
            if self.token and self.token[0] == "integer":
                count = self.integer()
                self.expect("{")
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            parts = self.expression()
            while self.peek(","):
                self.advance()
                parts += self.expression()
            self.expect("}")
            return parts
        if self.token and self.token[0] == "number":
            return [("constant", constant_bits(self.advance()[1]))]
        if self.token and self.token[0] == "integer":
            return [("constant", constant_bits(f"32'd{self.advance()[1]}"))]
        name = self.identifier()
        return [("bits", name, self.range())]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:]
    width = int(width) if width else 32
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else digits[0] * width
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit.lower() in "xz?":
                bits += digit.lower().replace("?", "z") * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits[-width:].rjust(width, "x" if bits[:1] == "x" else "0")
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self, path, output_pins, clock_pins):
        self.path = path
        self.ports = {}
        self.port_bits = {}
        self.vectors = {}
        self.cells = {}
        self.output_pins = output_pins
        self.clock_pins = clock_pins
        self.aliases = {}
        self.read(Reader(path))
        self.connect()

    def read(self, reader):
        modules = 0
        raw_cells = []
        assigns = []
        while reader.token is not None:
            reader.expect("module")
            modules += 1
            if modules > 1:
                reader.fail("a second module: the netlist must be flat")
            self.name = reader.identifier()
            if reader.peek("#"):
                reader.advance()
                reader.skip_balanced()
            if reader.peek("("):
                self.read_header(reader)
            reader.expect(";")
            while not reader.peek("endmodule"):
                if reader.token is None:
                    reader.fail("the module has no endmodule")
                self.read_item(reader, raw_cells, assigns)
            reader.advance()
        if modules == 0:
            raise NetlistError(f"{self.path}: no module")
        self.expand(reader, raw_cells, assigns)

    def read_header(self, reader):
        reader.expect("(")
        direction = None
        while not reader.peek(")"):
            if reader.peek(*DIRECTIONS):
                direction = reader.advance()[1]
                while reader.peek(*NET_KINDS):
                    reader.advance()
                vector = reader.range()
                name = reader.identifier()
                self.declare_port(name, direction, vector)
            else:
                name = reader.identifier()
                if direction:
                    self.declare_port(name, direction, self.vectors.get(name))
                else:
                    self.ports.setdefault(name, None)
            if not reader.peek(")"):
                reader.expect(",")
        reader.advance()

    def declare_port(self, name, direction, vector):
        self.ports[name] = direction
        if vector:
            self.vectors[name] = vector

    def read_item(self, reader, raw_cells, assigns):
        if reader.peek(*DIRECTIONS, *NET_KINDS):
            word = reader.advance()[1]
            while reader.peek(*NET_KINDS):
                reader.advance()
            vector = reader.range()
            while True:
                name = reader.identifier()
                if word in DIRECTIONS:
                    self.declare_port(name, word, vector)
                elif vector:
                    self.vectors[name] = vector
                if reader.peek("="):
                    place = reader.advance()
                    assigns.append(([("bits", name, None)], reader.expression(), place))
                if not reader.peek(","):
                    break
                reader.advance()
            reader.expect(";")
            return
        if reader.peek("assign"):
            reader.advance()
            while True:
                place = reader.token
                target = reader.expression()
                reader.expect("=")
                assigns.append((target, reader.expression(), place))
                if not reader.peek(","):
                    break
                reader.advance()
            reader.expect(";")
            return
        place = reader.token
        master = reader.identifier()
        if reader.peek("#"):
            reader.advance()
            reader.skip_balanced()
        name = reader.identifier()
        if reader.peek("["):
            reader.fail(f"instance arrays are not read ({name})")
        reader.expect("(")
        pins = {}
        while not reader.peek(")"):
            if not reader.peek("."):
                reader.fail(f"{name} connects its pins by position")
            reader.advance()
            pin = reader.identifier()
            reader.expect("(")
            pins[pin] = [] if reader.peek(")") else reader.expression()
            reader.expect(")")
            if not reader.peek(")"):
                reader.expect(",")
        reader.advance()
        reader.expect(";")
        raw_cells.append((master, name, pins, place))

    def bits(self, parts):
        bits = []
        for part in parts:
            if part[0] == "constant":
                bits += part[1]
                continue
            _, name, select = part
            select = select or self.vectors.get(name)
            if select is None:
                bits.append(name)
                continue
            high, low = select
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        return bits

    def expand(self, reader, raw_cells, assigns):
        for name, direction in self.ports.items():
            if direction is None:
                raise NetlistError(f"{self.path}: port {name} has no direction")
            self.port_bits[name] = self.bits([("bits", name, None)])
        for master, name, pins, place in raw_cells:
            if name in self.cells:
                reader.fail(f"a second instance named {name}", place[2])
            self.cells[name] = (master, {pin: tuple(self.bits(parts)) for pin, parts in pins.items()})

        # Assigned nets become one net, named after a constant or a port
        # where one takes part.
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        def ranked(bit):
            return not bit.startswith("'"), bit.split("[")[0] not in self.ports, bit

        for target, source, place in assigns:
            left, right = self.bits(target), self.bits(source)
            if len(left) != len(right):
                reader.fail("an assignment of unequal widths", place[2])
            for one, other in zip(left, right):
                one, other = root(one), root(other)
                if one != other:
                    first, second = sorted((one, other), key=ranked)
                    parent[second] = first
        self.aliases = {bit: root(bit) for bit in parent}

    def net(self, bit):
        return self.aliases.get(bit, bit)

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sequential = set()
        self.cell_inputs = {}
        self.cell_outputs = {}
        for name, (master, pins) in self.cells.items():
            pins = {pin: tuple(self.net(bit) for bit in bits) for pin, bits in pins.items()}
            self.cells[name] = (master, pins)
            self.cell_inputs[name] = {pin: bits for pin, bits in pins.items() if pin not in self.output_pins}
            self.cell_outputs[name] = {pin: bits for pin, bits in pins.items() if pin in self.output_pins}
            if self.clock_pins & pins.keys():
                self.sequential.add(name)
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in self.output_pins:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        for name, direction in self.ports.items():
            for bit in self.port_bits[name]:
                if direction == "input":
                    self.driver[self.net(bit)] = (None, name)

    def inputs(self, name):
        return self.cell_inputs[name]

    def outputs(self, name):
        return self.cell_outputs[name]

    def constant(self, bit):
        """a value that stands for the bit in either netlist, or None"""
        if bit.startswith("'"):
            return bit
        cell, pin = self.driver.get(bit, (None, None))
        if cell is not None and not self.inputs(cell):
            return f"'{function(self.cells[cell][0])}.{pin}"
        return None

    def cone(self, port):
        """combinational cells that drive the port, up to registers, SRAMs and ports"""
        found = set()
        bits = [self.net(bit) for bit in self.port_bits[port]]
        while bits:
            cell, _ = self.driver.get(bits.pop(), (None, None))
            if cell is None or cell in found or cell in self.sequential:
                continue
            found.add(cell)
            for inputs in self.inputs(cell).values():
                bits.extend(inputs)
        return found


def function(master):
    match = FUNCTION.fullmatch(master)
    return match.group(1) if match else master


def loose_key(key):
    """a key without its pin names, for gates whose inputs were swapped"""
    return key[0], tuple(sorted(values for _, values in key[1]))


# matching

class Matching:
    def __init__(self, base, changed):
        self.base = base
        self.changed = changed
        self.pairs = {}
        self.reverse = {}
        self.how = {}
        self.nets = {}
        self.mapped = set()

    def pair(self, one, other, how):
        self.pairs[one] = other
        self.reverse[other] = one
        self.how[one] = how

    def map_net(self, one, other):
        if one in self.nets or other in self.mapped or one.startswith("'") or other.startswith("'"):
            return False
        self.nets[one] = other
        self.mapped.add(other)
        return True

    def value(self, bit):
        """the changed netlist's view of a net of the base"""
        constant = self.base.constant(bit)
        return constant if constant else self.nets.get(bit)

    def trusted_names(self):
        """share of cells that keep name, function and driven nets"""
        kept = 0
        for name, (master, _) in self.base.cells.items():
            if name not in self.changed.cells:
                continue
            other = self.changed.cells[name][0]
            if function(master) == function(other) and \
                    self.base.outputs(name) == self.changed.outputs(name):
                kept += 1
        return kept / max(len(self.base.cells), len(self.changed.cells), 1)

    def by_name(self):
        for bit in set(self.base.driver) | set(self.base.loads):
            if bit in self.changed.driver or bit in self.changed.loads:
                self.map_net(bit, bit)
        for name in self.base.cells:
            if name in self.changed.cells:
                self.pair(name, name, "name")

    def by_ports(self):
        for name, bits in self.base.port_bits.items():
            if name in self.changed.port_bits and len(bits) == len(self.changed.port_bits[name]):
                for one, other in zip(bits, self.changed.port_bits[name]):
                    self.map_net(self.base.net(one), self.changed.net(other))

    def map_outputs(self, one, other):
        new = []
        other_outputs = self.changed.outputs(other)
        for pin, bits in self.base.outputs(one).items():
            if len(other_outputs.get(pin, ())) == len(bits):
                for bit, target in zip(bits, other_outputs[pin]):
                    if self.map_net(bit, target):
                        new.append(bit)
        return new

    def by_structure(self):
        base, changed = self.base, self.changed

        # registers and SRAMs by name
        for name in base.sequential & changed.sequential:
            self.pair(name, name, "name")
        waiting = collections.deque(self.nets)
        for name in list(self.pairs):
            waiting.extend(self.map_outputs(name, name))

        # cells without inputs by name, then in order within each function
        spare = collections.defaultdict(dict)
        for name in changed.cells:
            if name not in self.reverse and not changed.inputs(name):
                spare[function(changed.cells[name][0])][name] = True
        for name in base.cells:
            if name in self.pairs or base.inputs(name):
                continue
            group = spare[function(base.cells[name][0])]
            if name in group:
                del group[name]
                self.pair(name, name, "name")
            elif group:
                other = next(iter(group))
                del group[other]
                self.pair(name, other, "order")

        # index of the changed netlist's cells by function and inputs
        index = collections.defaultdict(list)
        loose = collections.defaultdict(list)
        for name in changed.cells:
            if name in self.reverse:
                continue
            key = self.changed_key(name)
            index[key].append(name)
            loose[loose_key(key)].append(name)

        unknown = {}
        for name in base.cells:
            if name not in self.pairs:
                unknown[name] = len({bit for bits in base.inputs(name).values() for bit in bits
                                     if not base.constant(bit)})
        ready = collections.deque(name for name, count in unknown.items() if count == 0)
        seeds = collections.deque(self.pairs)

        # the drivers of the output ports
        for name, direction in base.ports.items():
            if direction != "output" or name not in changed.port_bits:
                continue
            for bit in base.port_bits[name]:
                one_driver, _ = base.driver.get(base.net(bit), (None, None))
                other_driver, _ = changed.driver.get(self.nets.get(base.net(bit), ""), (None, None))
                if one_driver and other_driver and one_driver not in self.pairs and other_driver not in self.reverse:
                    self.pair(one_driver, other_driver, "driven net")
                    unknown.pop(one_driver, None)
                    waiting.extend(self.map_outputs(one_driver, other_driver))
        while True:
            while waiting:
                bit = waiting.popleft()
                for cell in {cell for cell, _ in base.loads.get(bit, ())}:
                    if cell in unknown:
                        unknown[cell] -= 1
                        if unknown[cell] == 0:
                            ready.append(cell)
            while ready:
                name = ready.popleft()
                if name in self.pairs:
                    continue
                key = self.base_key(name)
                candidates = index.get(key)
                how = "structure"
                if not candidates:
                    candidates = loose.get(loose_key(key))
                    how = "structure, inputs swapped"
                candidates = [other for other in candidates or () if other not in self.reverse]
                if not candidates:
                    continue
                other = name if name in candidates else candidates[0]
                self.pair(name, other, how)
                unknown.pop(name, None)
                seeds.append(name)
                for bit in self.map_outputs(name, other):
                    waiting.append(bit)
            if waiting:
                continue

            # The driver of a net that paired cells read is paired with its
            # counterpart, whatever its function, so that a changed gate shows
            # as changed and not as one removed and one added.
            found = False
            while seeds:
                name = seeds.popleft()
                if self.how[name] == "driven net":
                    continue
                other = self.pairs[name]
                other_inputs = changed.inputs(other)
                for pin, bits in base.inputs(name).items():
                    if len(other_inputs.get(pin, ())) != len(bits):
                        continue
                    for bit, target in zip(bits, other_inputs[pin]):
                        one_driver, _ = base.driver.get(bit, (None, None))
                        other_driver, _ = changed.driver.get(target, (None, None))
                        if one_driver is None or other_driver is None or one_driver in self.pairs \
                                or other_driver in self.reverse:
                            continue
                        if not self.map_net(bit, target):
                            continue
                        waiting.append(bit)
                        self.pair(one_driver, other_driver, "driven net")
                        unknown.pop(one_driver, None)
                        waiting.extend(self.map_outputs(one_driver, other_driver))
                        found = True
                if found:
                    break
            if not found and not waiting:
                break

    def renamed(self):
        """cells that an edit of the same netlist renamed, by function and inputs"""
        index = collections.defaultdict(list)
        for name in self.changed.cells:
            if name not in self.reverse:
                index[self.changed_key(name)].append(name)
        for name in list(self.base.cells):
            inputs = [bit for bits in self.base.inputs(name).values() for bit in bits]
            if name in self.pairs or not inputs or any(self.value(bit) is None for bit in inputs):
                continue
            candidates = [other for other in index.get(self.base_key(name), ()) if other not in self.reverse]
            if len(candidates) == 1:
                self.pair(name, candidates[0], "structure")
                self.map_outputs(name, candidates[0])

    def base_key(self, name):
        inputs = sorted((pin, tuple(self.value(bit) for bit in bits)) for pin, bits in self.base.inputs(name).items())
        return function(self.base.cells[name][0]), tuple(inputs)

    def changed_key(self, name):
        inputs = sorted((pin, tuple(self.changed.constant(bit) or bit for bit in bits))
                        for pin, bits in self.changed.inputs(name).items())
        return function(self.changed.cells[name][0]), tuple(inputs)

    def differences(self, name):
        """pins of a paired cell whose nets differ, as (pin, base nets, changed nets)"""
        other = self.pairs[name]
        pins = self.base.cells[name][1]
        other_pins = self.changed.cells[other][1]
        found = []
        for pin in sorted(pins.keys() | other_pins.keys()):
            bits, other_bits = pins.get(pin, ()), other_pins.get(pin, ())
            same = len(bits) == len(other_bits) and all(
                (self.value(bit) or bit) == (self.changed.constant(target) or target)
                if self.base.constant(bit) or self.changed.constant(target) else self.nets.get(bit) == target
                for bit, target in zip(bits, other_bits))
            if not same:
                found.append((pin, bits, other_bits))
        return found


# report

def show(bits):
    if not bits:
        return "-"
    text = ",".join(bit.replace("'", "1'b") for bit in bits)
    return text if len(bits) == 1 else "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--output-pins", default=OUTPUT_PINS,
                        help="pins that drive their net, comma separated (default %(default)s)")
    parser.add_argument("--clock-pins", default=CLOCK_PINS,
                        help="pins that mark registers and SRAMs (default %(default)s)")
    parser.add_argument("--names", choices=("auto", "kept", "renamed"), default="auto",
                        help="whether cell names can be trusted across the two netlists")
    options = parser.parse_args()

    output_pins = set(options.output_pins.split(","))
    clock_pins = set(options.clock_pins.split(","))
    try:
        base = Netlist(options.base, output_pins, clock_pins)
        changed = Netlist(options.changed, output_pins, clock_pins)
    except (OSError, NetlistError) as error:
        print(f"netlist changes  cannot read: {error}")
        return 1

    matching = Matching(base, changed)
    share = matching.trusted_names()
    names_kept = options.names == "kept" or (options.names == "auto" and share >= 0.9)
    print(f"base     {options.base}: {len(base.cells)} cells")
    print(f"changed  {options.changed}: {len(changed.cells)} cells")
    print(f"{100 * share:.1f}% of the cells keep their name, function and driven nets.", end=" ")
    if names_kept:
        print("Cells and nets are matched by name, and the rest by function and inputs.")
        matching.by_name()
        matching.by_ports()
        matching.renamed()
    else:
        print("Names are not trusted, so registers and SRAMs are matched by name, the other cells by "
              "function and inputs from the ports and registers on, and the driver of a matched net "
              "with its counterpart. A cell left over could not be matched and is listed as removed "
              "or added, although it may only have been restructured.")
        matching.by_ports()
        matching.by_structure()

    removed = sorted(name for name in base.cells if name not in matching.pairs)
    added = sorted(name for name in changed.cells if name not in matching.reverse)
    changes = {}
    renamed = 0
    for name, other in sorted(matching.pairs.items()):
        master, other_master = base.cells[name][0], changed.cells[other][0]
        pins = matching.differences(name)
        renamed += name != other
        if master != other_master or pins:
            changes[name] = (other, master, other_master, pins)

    # listing
    print()
    kinds = collections.Counter(matching.how.values())
    print(f"cells: {len(matching.pairs) - len(changes)} unchanged, {len(changes)} changed, "
          f"{len(removed)} removed, {len(added)} added; {renamed} matched under another name")
    print("matched by " + ", ".join(f"{how}: {count}" for how, count in sorted(kinds.items())))
    print()
    print(f"added ({len(added)})")
    for name in added:
        master, pins = changed.cells[name]
        print(f"  {name}  {master}  " + " ".join(f"{pin}={show(bits)}" for pin, bits in sorted(pins.items())))
    print()
    print(f"removed ({len(removed)})")
    for name in removed:
        master, pins = base.cells[name]
        print(f"  {name}  {master}  " + " ".join(f"{pin}={show(bits)}" for pin, bits in sorted(pins.items())))
    print()
    print(f"changed ({len(changes)})")
    for name, (other, master, other_master, pins) in changes.items():
        words = [name if name == other else f"{name} -> {other}"]
        words.append(master if master == other_master else f"{master} -> {other_master}")
        words += [f"{pin}: {show(bits)} -> {show(other_bits)}" for pin, bits, other_bits in pins]
        if matching.how[name] not in ("name", "structure"):
            words.append(f"(matched by {matching.how[name]})")
        print("  " + "  ".join(words))

    # totals
    totals = collections.defaultdict(lambda: [0, 0, 0])
    for name in added:
        totals[changed.cells[name][0]][0] += 1
    for name in removed:
        totals[base.cells[name][0]][1] += 1
    swaps = collections.Counter()
    for name, (other, master, other_master, pins) in changes.items():
        totals[other_master][2] += 1
        if master != other_master:
            swaps[(master, other_master)] += 1
    print()
    print("totals by master")
    print(f"  {'master':32} {'added':>7} {'removed':>7} {'changed':>7}")
    for master in sorted(totals):
        print(f"  {master:32} {totals[master][0]:7} {totals[master][1]:7} {totals[master][2]:7}")
    print(f"  {'all':32} {len(added):7} {len(removed):7} {len(changes):7}")
    if swaps:
        print()
        print("master changes")
        for (master, other_master), count in sorted(swaps.items()):
            print(f"  {master} -> {other_master}  {count}")

    # output cones
    touched_base = set(removed) | set(changes)
    touched_changed = set(added) | {change[0] for change in changes.values()}
    ports = []
    print()
    print("output ports with a changed cell in their fan-in cone")
    for port in sorted(set(base.port_bits) | set(changed.port_bits)):
        if base.ports.get(port, changed.ports.get(port)) != "output":
            continue
        cells = set()
        if port in changed.port_bits:
            cells |= changed.cone(port) & touched_changed
        if port in base.port_bits:
            cells |= {matching.pairs.get(name, f"{name} (removed)") for name in base.cone(port) & touched_base}
        if cells:
            ports.append(port)
            listed = ", ".join(sorted(cells)[:8]) + (", ..." if len(cells) > 8 else "")
            print(f"  {port}  {len(cells)} cells: {listed}")
    if not ports:
        print("  none")
    print()
    print(f"netlist changes  {len(added)} added, {len(removed)} removed, {len(changes)} changed; "
          f"output ports touched: {' '.join(ports) if ports else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
