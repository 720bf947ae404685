#!/usr/bin/env python3
"""Copy of a netlist whose gate at one register's D input has the opposite function"""

import re
import sys

# NAND2 is left out because NOR2 has no xp5 size.
SWAPS = {"NOR2": "NAND2", "AND2": "OR2", "OR2": "AND2", "XOR2": "XNOR2", "XNOR2": "XOR2"}


def pin(statement, name):
    match = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % name, statement)
    return match.group(1) if match else None


def main(register, source, target):
    with open(source) as netlist:
        statements = netlist.read().split(";")
    instance = re.compile(r"\s\\%s\$\S*\s*\(" % re.escape(register))
    found = [statement for statement in statements if instance.search(statement)]
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} registers named {register}$...")
    net = pin(found[0], "D")
    drivers = [index for index, statement in enumerate(statements) if pin(statement, "Y") == net]
    if not net or len(drivers) != 1:
        sys.exit(f"{source}: the D input of {register} has no single gate driving it")

    statement = statements[drivers[0]]
    match = re.match(r"(\s*)([A-Z]+2)(x\w+)", statement)
    if not match or match.group(2) not in SWAPS:
        sys.exit(f"{source}: the gate at the D input of {register} is none of {', '.join(SWAPS)}")
    new = SWAPS[match.group(2)]
    statements[drivers[0]] = match.group(1) + new + statement[match.end(2):]
    with open(target, "w") as netlist:
        netlist.write(";".join(statements))
    print(f"{match.group(2)}{match.group(3)} -> {new}{match.group(3)} at the D input of {register}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: swap_gate.py REGISTER SOURCE TARGET")
    main(*sys.argv[1:])
