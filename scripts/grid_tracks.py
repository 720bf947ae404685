#!/usr/bin/env python3
"""Share of the M6 and M7 tracks that the supply straps block, at most 25% each"""

import sys

LIMIT = 25.0
LAYERS = ("M6", "M7")
WIDE_SPACING = 0.072
SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


def read_lef(lef_path):
    """preferred direction of the measured layers, and the via names"""
    found = {}
    vias = set()
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer in LAYERS and len(words) >= 2 and words[0] == "DIRECTION":
                found[layer] = words[1]
            elif len(words) >= 2 and words[0] == "VIA":
                vias.add(words[1])
    for layer in LAYERS:
        if found.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            raise DefError(f"{lef_path}: no direction for {layer}")
    return found, vias


def statements(lines):
    """DEF statements of a section, each a token list up to its ';'"""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise DefError(f"section ends inside a statement: {' '.join(words[:8])}")


def segment(layer, width, start, end):
    """box of a special wire, which ends at its points"""
    half = width // 2
    (x0, x1), (y0, y1) = sorted((start[0], end[0])), sorted((start[1], end[1]))
    if x0 == x1:
        return (layer, x0 - half, y0, x1 + half, y1)
    if y0 == y1:
        return (layer, x0, y0 - half, x1, y1 + half)
    raise DefError(f"a diagonal {layer} wire from {start} to {end}")


def strap_boxes(words, vias):
    """(layer, x0, y0, x1, y1) in database units of every wire of one special net"""
    boxes = []
    position = 0

    def point(start):
        if words[start] != "(":
            raise DefError(f"expected a point, found '{words[start]}'")
        end = words.index(")", start)
        return words[start + 1:end], end + 1

    while position < len(words):
        word = words[position]

        # paths: layer, width, options, then points and vias
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and position + 2 < len(words):
            if word == "SHIELD":
                position += 1
            layer, width = words[position + 1], int(words[position + 2])
            position += 3
            while position + 1 < len(words) and words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            last = None
            while position < len(words) and words[position] not in ("+", "NEW"):
                if words[position] == "(":
                    values, position = point(position)
                    if len(values) not in (2, 3):
                        raise DefError(f"cannot read point ( {' '.join(values)} )")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last and width > 0:
                        boxes.append(segment(layer, width, last, (x, y)))
                    last = (x, y)
                elif words[position] in ("MASK", "DO"):
                    position += 2 if words[position] == "MASK" else 7
                elif words[position] in vias:
                    position += 1
                else:
                    raise DefError(f"cannot read '{words[position]}' in the wiring of {words[1]}")
            continue

        # rectangles, and net options that carry no shapes
        if word == "+" and position + 1 < len(words):
            keyword = words[position + 1]
            if keyword == "RECT":
                layer = words[position + 2]
                (x0, y0), after = point(position + 3)
                (x1, y1), after = point(after)
                x0, x1 = sorted((int(x0), int(x1)))
                y0, y1 = sorted((int(y0), int(y1)))
                boxes.append((layer, x0, y0, x1, y1))
                position = after
                continue
            if keyword == "POLYGON" and words[position + 2] in LAYERS:
                raise DefError(f"a {words[position + 2]} polygon, which this script does not measure")
            position += 2
            continue
        position += 1
    return boxes


def read_def(path, vias):
    units = None
    tracks = {}
    nets = {}
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "TRACKS" and len(words) >= 9 and words[8] in LAYERS:
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                tracks.setdefault((words[8], axis), set()).update(start + index * step for index in range(count))
            elif words[0] == "VIAS":
                for line in lines:
                    words = line.split()
                    if words[:2] == ["END", "VIAS"]:
                        break
                    if len(words) >= 2 and words[0] == "-":
                        vias.add(words[1])
            elif words[0] == "SPECIALNETS":
                section = []
                for line in lines:
                    if line.split()[:2] == ["END", "SPECIALNETS"]:
                        break
                    section.append(line)
                else:
                    raise DefError(f"{path}: SPECIALNETS has no end")
                for statement in statements(section):
                    if statement[0] != "-" or len(statement) < 2:
                        raise DefError(f"{path}: cannot read special net statement {' '.join(statement[:6])}")
                    use = statement[statement.index("USE") + 1] if "USE" in statement else ""
                    if use in SUPPLY_USES:
                        nets[statement[1]] = strap_boxes(statement, vias)
    if units is None:
        raise DefError(f"{path}: no UNITS")
    if not nets:
        raise DefError(f"{path}: no supply nets in SPECIALNETS")
    return units, tracks, nets


def main(def_path, lef_path):
    try:
        direction, vias = read_lef(lef_path)
        units, tracks, nets = read_def(def_path, vias)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"grid_tracks  cannot read the layout: {error}")
        return 2

    figures = []
    misses = []
    for layer in LAYERS:
        vertical = direction[layer] == "VERTICAL"
        positions = sorted(tracks.get((layer, "X" if vertical else "Y"), ()))
        if not positions:
            print(f"grid_tracks  no {layer} tracks in {def_path}")
            return 2

        # A strap blocks every track whose centre lies within the wide-metal
        # spacing of its edge.
        blocked_all = set()
        shares = []
        for net, boxes in sorted(nets.items()):
            blocked = set()
            straps = 0
            for name, x0, y0, x1, y1 in boxes:
                if name != layer:
                    continue
                along = (y1 - y0) >= (x1 - x0)
                if along != vertical:
                    print(f"grid_tracks  {net} has a {layer} strap across the layer's direction at ({x0}, {y0})")
                    return 2
                low, high = (x0, x1) if vertical else (y0, y1)
                low -= round(WIDE_SPACING * units)
                high += round(WIDE_SPACING * units)
                blocked.update(position for position in positions if low <= position <= high)
                straps += 1
            shares.append(f"{net} {straps} straps {100.0 * len(blocked) / len(positions):.1f}%")
            blocked_all |= blocked
        share = 100.0 * len(blocked_all) / len(positions)
        print(f"{layer}: {len(blocked_all)} of {len(positions)} tracks, {share:.1f}% ({', '.join(shares)})")
        figures.append(f"{layer} {share:.1f}%")
        if share > LIMIT:
            misses.append(figures[-1])

    if misses:
        print(f"grid_tracks  {', '.join(misses)} of the tracks, over {LIMIT:.0f}%")
        return 1
    print(f"grid_tracks  {', '.join(figures)} of the tracks, at most {LIMIT:.0f}% each")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: grid_tracks.py DEF TECH_LEF")
    sys.exit(main(*sys.argv[1:]))
