#!/usr/bin/env python3
"""Outline 2:1 with the long edge north, and 48% starting utilization"""

import sys

from netlist import NetlistError, instances, lef_sizes

ASPECT = 2.0
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0


def read_def(path):
    units = None
    die = None
    rows = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the die area is not a rectangle")
                die = numbers
            elif words[0] == "ROW":
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise ValueError(f"{path}: cannot read {line.strip()}")
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                break
    if units is None or die is None or not rows:
        raise ValueError(f"{path}: no UNITS, DIEAREA or ROW")
    return units, die, rows


def main(def_path, netlist_path, lef_paths):
    try:
        units, die, rows = read_def(def_path)
        sizes = lef_sizes(lef_paths)
        cells = instances(netlist_path)
    except (OSError, ValueError, NetlistError) as error:
        print(f"outline  cannot read the inputs: {error}")
        return 2

    # outline
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    site = rows[0][0]
    if site not in sizes:
        print(f"outline  no size for site {site}")
        return 2
    site_width, row_height = sizes[site]
    misses = []
    print(f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, site {site_width} x {row_height} um")

    # The die width is the nearest whole number of sites to twice the height.
    if width <= height:
        misses.append(f"long edge not north, die {width:.3f} x {height:.3f} um")
    elif abs(width - ASPECT * height) > site_width / 2 + 1.0 / units:
        misses.append(f"ratio {width / height:.3f}, die {width:.3f} x {height:.3f} um")

    # starting utilization: synthesized cells and SRAMs over the core
    core_x0 = min(row[1] for row in rows)
    core_y0 = min(row[2] for row in rows)
    core_x1 = max(row[1] + row[3] * row[5] for row in rows)
    core_y1 = max(row[2] for row in rows) + round(row_height * units)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2
    cell_area = 0.0
    sram_area = 0.0
    for master, name in cells:
        if master not in sizes:
            print(f"outline  no LEF size for {master} ({name})")
            return 2
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            sram_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + sram_area) / core_area
    print(f"cells {cell_area:.1f} um2, SRAMs {sram_area:.1f} um2, core {core_area:.1f} um2, utilization {utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {utilization:.1f}%")

    figures = f"die {width:.3f} x {height:.3f} um ({width / height:.3f}:1), utilization {utilization:.1f}%"
    if misses:
        print(f"outline  {', '.join(misses)}, against 2:1 north and {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} point")
        return 1
    print(f"outline  {figures}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: outline.py DEF SYNTHESIZED_NETLIST LEF...")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
