#!/usr/bin/env python3
"""Puts held nets' wiring back into a routed DEF.

The routing session held some nets as special wiring. Their entries leave
SPECIALNETS, and each one's entry in NETS becomes the one of the DEF that
the session started from, wiring included. With --compare, a finished DEF
is held to the start instead: every held net's entry must be the start's.
"""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def plain(name):
    return name.replace("\\", "")


def sections(lines):
    """Line ranges of the NETS and SPECIALNETS sections, headers excluded."""
    found = {}
    start = {}
    for number, line in enumerate(lines):
        for section in ("NETS", "SPECIALNETS"):
            if line.startswith(section + " "):
                start[section] = number
            elif line.startswith("END " + section):
                found[section] = (start[section] + 1, number)
    for section in ("NETS", "SPECIALNETS"):
        if section not in found:
            raise ValueError(f"no {section} section")
    return found


def entries(lines, first, last):
    """Entries of a section as (name, lines), in order."""
    result = []
    current = None
    for line in lines[first:last]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                raise ValueError(f"line outside an entry: {line.rstrip()}")
            current = [plain(match.group(1)), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        raise ValueError(f"entry {current[0]} has no end")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("start", help="DEF that the session started from")
    parser.add_argument("held", help="file of held net names, one a line")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--compare", action="store_true", help="compare the first DEF with the start")
    args = parser.parse_args()
    if (args.output is None) != args.compare:
        parser.error("give an output DEF, or --compare")

    with open(args.held) as file:
        held = {plain(line.strip()) for line in file if line.strip()}
    with open(args.routed) as file:
        routed = file.readlines()
    with open(args.start) as file:
        start = file.readlines()

    start_ranges = sections(start)
    original = {name: text for name, text in entries(start, *start_ranges["NETS"]) if name in held}
    missing = held - set(original)
    if missing:
        sys.exit(f"splice: {len(missing)} held nets are not in the start DEF, first {sorted(missing)[0]}")

    if args.compare:
        nets = dict(entries(routed, *sections(routed)["NETS"]))
        changed = sorted(name for name in held if nets.get(name) != original[name])
        moved = sum(1 for name, text in entries(start, *start_ranges["NETS"]) if nets.get(name) != text)
        if changed:
            sys.exit(f"splice: {len(changed)} held nets differ from the start, first {changed[0]}")
        print(f"splice: all {len(held)} held nets as in the start DEF, {moved} other nets changed")
        return

    ranges = sections(routed)
    special = entries(routed, *ranges["SPECIALNETS"])
    kept_special = [entry for entry in special if entry[0] not in held]
    if len(special) - len(kept_special) != len(held):
        sys.exit(f"splice: {len(special) - len(kept_special)} held nets in SPECIALNETS, not {len(held)}")
    nets = entries(routed, *ranges["NETS"])
    spliced = 0
    for entry in nets:
        if entry[0] in held:
            entry[1] = original[entry[0]]
            spliced += 1
    if spliced != len(held):
        sys.exit(f"splice: {spliced} held nets in NETS, not {len(held)}")

    special_first, special_last = ranges["SPECIALNETS"]
    nets_first, nets_last = ranges["NETS"]
    if not special_last < nets_first:
        sys.exit("splice: NETS comes before SPECIALNETS")
    output = routed[:special_first - 1]
    output.append(f"SPECIALNETS {len(kept_special)} ;\n")
    for _, text in kept_special:
        output.extend(text)
    output.extend(routed[special_last:nets_first])
    for _, text in nets:
        output.extend(text)
    output.extend(routed[nets_last:])
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"splice: {spliced} held nets' wiring from {args.start}, {len(kept_special)} special nets left")


if __name__ == "__main__":
    main()
