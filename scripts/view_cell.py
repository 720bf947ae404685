#!/usr/bin/env python3
"""GDS and netlist of the hand-off views under the level's cell name"""

import argparse
import re
import sys

GDS_ENDLIB = 0x04
GDS_STRNAME = 0x06
GDS_SNAME = 0x12

MODULE = re.compile(r"\s*module\s+(\\\S+|\w+)")


def gds_text(payload):
    return bytes(payload).rstrip(b"\0").decode("ascii")


def gds_cells(data):
    """Structures of a GDS with the offset of each STRNAME record, and the
    structures that others place"""
    defined = {}
    placed = set()
    offset = 0
    while offset < len(data):
        length = data[offset] << 8 | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"GDS record at byte {offset} is {length} bytes long")
        if kind == GDS_STRNAME:
            defined[gds_text(data[offset + 4:offset + length])] = offset
        elif kind == GDS_SNAME:
            placed.add(gds_text(data[offset + 4:offset + length]))
        elif kind == GDS_ENDLIB:
            return defined, placed
        offset += length
    raise ValueError("GDS ends without ENDLIB")


def gds_top_cells(path):
    with open(path, "rb") as gds:
        data = gds.read()
    defined, placed = gds_cells(data)
    return sorted(set(defined) - placed)


def rename_gds(source, target, cell):
    with open(source, "rb") as gds:
        data = gds.read()
    defined, placed = gds_cells(data)
    tops = sorted(set(defined) - placed)
    if len(tops) != 1:
        raise ValueError(f"{source}: top cells {tops}, not one")
    top = tops[0]
    if cell != top and cell in defined:
        raise ValueError(f"{source}: a cell {cell} is already there")

    # Only the top's STRNAME record changes, so every other byte, the time
    # stamps included, is the source's.
    name = cell.encode("ascii")
    name += b"\0" * (len(name) % 2)
    offset = defined[top]
    length = int.from_bytes(data[offset:offset + 2], "big")
    record = (len(name) + 4).to_bytes(2, "big") + bytes(data[offset + 2:offset + 4]) + name
    with open(target, "wb") as gds:
        gds.write(data[:offset])
        gds.write(record)
        gds.write(data[offset + length:])
    return top


def netlist_modules(path):
    modules = []
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                modules.append(match.group(1))
    return modules


def rename_netlist(source, target, top, cell):
    """The top module takes the cell name, and every other module the cell
    name as a prefix, so that the netlists of two levels can be read together"""
    modules = netlist_modules(source)
    if top not in modules:
        raise ValueError(f"{source}: no module {top}")
    names = {}
    for module in modules:
        if module == top:
            names[module] = cell
        elif module.startswith(f"{cell}_"):
            names[module] = module
        else:
            names[module] = f"{cell}_{module}"
    if len(set(names.values())) != len(names):
        raise ValueError(f"{source}: the modules {modules} would not keep names of their own")
    renamed = {module: new for module, new in names.items() if module != new}

    # Submodules are placed by a line that starts with their name.
    head = re.compile(r"(\s*(?:module\s+)?)(\\\S+|\w+)(?=\s|\(|$)")
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            if renamed:
                match = head.match(line)
                if match and match.group(2) in renamed:
                    line = match.group(1) + renamed[match.group(2)] + line[match.end():]
            copy.write(line)
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("gds", "netlist"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", help="the netlist's top module")
    options = parser.parse_args()
    if options.kind == "gds":
        top = rename_gds(options.source, options.target, options.cell)
        print(f"{options.target}: top cell {top} as {options.cell}")
    else:
        if not options.top:
            parser.error("a netlist needs --top")
        renamed = rename_netlist(options.source, options.target, options.top, options.cell)
        print(f"{options.target}: " + (", ".join(f"{old} as {new}" for old, new in sorted(renamed.items()))
                                         or "no module renamed"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"view_cell: {error}")
        sys.exit(1)
