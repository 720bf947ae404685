#!/usr/bin/env python3
"""No shapes on M8, M9, V7 or V8 in a GDS, by the platform's layer map"""

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8")


def removed_layers(lyt_path):
    """GDS layer number of each removed layer, from the technology's layer map"""
    text = " ".join(mapping.text or "" for mapping in ElementTree.parse(lyt_path).getroot().iter("layer-map"))
    numbers = {}
    for name, layer, _ in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        base = name.split(".")[0]
        if base in REMOVED:
            numbers.setdefault(base, set()).add(int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        raise ValueError(f"{lyt_path}: {', '.join(missing)} not in the layer map")
    return numbers


def main(gds_path, lyt_path):
    try:
        numbers = removed_layers(lyt_path)
        layout = db.Layout()
        layout.read(gds_path)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"upper_metal  cannot read the inputs: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"upper_metal  {gds_path} has {len(tops)} top cells, not one")
        return 2
    top = tops[0]

    # Every datatype of a removed layer's number counts, labels and pins too.
    found = []
    for name in REMOVED:
        count = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers[name]:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    count += 1
                    shapes.next()
        layers = "/".join(str(number) for number in sorted(numbers[name]))
        print(f"{name} (GDS {layers}): {count} shapes")
        if count:
            found.append(f"{count} shape{'' if count == 1 else 's'} on {name}")

    cells = layout.cells()
    if found:
        print(f"upper_metal  {', '.join(found)} in {top.name}")
        return 1
    print(f"upper_metal  no shapes on {', '.join(REMOVED)} in {top.name} ({cells} cells)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: upper_metal.py GDS LYT")
    sys.exit(main(*sys.argv[1:]))
