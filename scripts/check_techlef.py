#!/usr/bin/env python3
"""Seven-layer technology LEF against the kit's, block by block"""

import re
import sys

NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEOL", "ARRAY")
TOP_LAYER = "M7"


def blocks(path):
    """Top-level statements and blocks of a LEF as (kind, name, lines), blank lines left out"""
    found = []
    block = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.rstrip("\n")
            words = line.split()
            if block is not None:
                block[2].append(line)
                if words[:2] == ["END", block[3]]:
                    found.append(tuple(block[:3]))
                    block = None
                continue
            if not words:
                continue
            if words[0] in NAMED_BLOCKS and len(words) > 1:
                block = [words[0], words[1], [line], words[1]]
            elif words[0] in KEYWORD_BLOCKS and (len(words) == 1 or words[0] != "SPACING"):
                block = [words[0], "", [line], words[0]]
            else:
                found.append(("statement", line, [line]))
    if block is not None:
        raise ValueError(f"{path}: {block[0]} {block[1]} has no END")
    return found


def named_layers(lines):
    return {match.group(1) for line in lines for match in [re.match(r"\s*LAYER\s+(\S+)\s*;", line)] if match}


def main(kit_path, generated_path):
    try:
        kit = blocks(kit_path)
        generated = blocks(generated_path)
    except (OSError, ValueError) as error:
        print(f"techlef  cannot read the inputs: {error}")
        return 2

    # Every layer that the kit lists after the top kept one is removed.
    kit_layers = [name for kind, name, _ in kit if kind == "LAYER"]
    if TOP_LAYER not in kit_layers:
        print(f"techlef  {kit_path} has no layer {TOP_LAYER}")
        return 2
    removed_layers = kit_layers[kit_layers.index(TOP_LAYER) + 1:]

    faults = []
    kit_keys = {(kind, name): lines for kind, name, lines in kit}
    generated_keys = [(kind, name) for kind, name, _ in generated]
    removed = []
    for kind, name, lines in kit:
        if (kind, name) in generated_keys:
            continue
        removable = (kind == "LAYER" and name in removed_layers) or \
                    (kind in ("VIA", "VIARULE") and named_layers(lines) & set(removed_layers))
        if removable:
            removed.append(f"{kind} {name}")
        else:
            faults.append(f"{kind} {name} is missing, and it names no removed layer")
    for kind, name, lines in generated:
        if (kind, name) not in kit_keys:
            faults.append(f"{kind} {name} is not in the kit's LEF")
        elif lines != kit_keys[(kind, name)]:
            changed = next(index for index, pair in enumerate(zip(lines, kit_keys[(kind, name)]))
                           if pair[0] != pair[1]) if len(lines) == len(kit_keys[(kind, name)]) else None
            where = f", line {changed + 1} of the block: {lines[changed].strip()}" if changed is not None else ""
            faults.append(f"{kind} {name} differs from the kit's{where}")
        elif (kind == "LAYER" and name in removed_layers) or \
                (kind in ("VIA", "VIARULE") and named_layers(lines) & set(removed_layers)):
            faults.append(f"{kind} {name} names a removed layer and is still there")
    kept_order = [key for key in ((kind, name) for kind, name, _ in kit) if key in generated_keys]
    if [key for key in generated_keys if key in kit_keys] != kept_order:
        faults.append("the kept blocks are not in the kit's order")

    layers = [name for kind, name, _ in generated if kind == "LAYER"]
    same = sum(1 for kind, name, lines in generated if kit_keys.get((kind, name)) == lines)
    by_kind = {}
    for entry in removed:
        kind, name = entry.split()
        by_kind.setdefault(kind, []).append(name)
    print(f"techlef  {same} of {len(generated)} blocks and statements as in the kit, layers {layers[0]} to {layers[-1]}, "
          f"removed {', '.join(kind + ' ' + ' '.join(names) for kind, names in by_kind.items())}")
    for fault in faults:
        print(f"techlef  fault: {fault}")
    print(f"techlef  {'pass' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_techlef.py KIT_LEF GENERATED_LEF")
    sys.exit(main(sys.argv[1], sys.argv[2]))
