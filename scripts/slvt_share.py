#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist, at most 32%"""

import re
import sys

from netlist import NetlistError, instances

LIMIT = 32.0
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


def main(path):
    try:
        cells = instances(path)
    except (OSError, NetlistError) as error:
        print(f"slvt_share  cannot read the netlist: {error}")
        return 2

    # Taps, fillers and decaps carry no logic and are left out.
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, name in cells:
        if master.startswith("fakeram") or PHYSICAL.fullmatch(master):
            continue
        match = CELL.fullmatch(master)
        if not match:
            print(f"slvt_share  {name} is a {master}, which is no ASAP7 cell")
            return 2
        counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share  no standard cells in {path}")
        return 2
    for vt in ("R", "L", "SL"):
        print(f"{vt:3} {counts[vt]:7} {100.0 * counts[vt] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > LIMIT:
        print(f"slvt_share  {share:.1f}% of {total} cells, over {LIMIT:.0f}%")
        return 1
    print(f"slvt_share  {share:.1f}% of {total} cells, at most {LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST")
    sys.exit(main(sys.argv[1]))
