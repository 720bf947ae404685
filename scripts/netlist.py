# Instances of a flat gate-level Verilog netlist, and cell sizes from LEF

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            yield match.group(0), number


def instances(path):
    """(master, instance) of every cell in the netlist's single module"""
    stream = tokens(path)
    found = []
    modules = 0

    def take():
        try:
            return next(stream)
        except StopIteration:
            raise NetlistError(f"{path}: ends inside a module") from None

    def skip_to(end):
        depth = 0
        while True:
            token, _ = take()
            if token == end and depth == 0:
                return
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1

    for token, line in stream:
        if token != "module":
            raise NetlistError(f"{path}:{line}: expected a module, found '{token}'")
        modules += 1
        if modules > 1:
            raise NetlistError(f"{path}:{line}: more than one module, the netlist must be flat")
        skip_to(";")
        while True:
            token, line = take()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                skip_to(";")
                continue
            if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
                raise NetlistError(f"{path}:{line}: cannot read '{token}'")
            master = token
            name, line = take()
            if name == "#":
                take()
                skip_to(")")
                name, line = take()
            opening, _ = take()
            if opening != "(" or name in ("(", ")", ";", ","):
                raise NetlistError(f"{path}:{line}: cannot read the instance of {master}")
            skip_to(")")
            closing, line = take()
            if closing != ";":
                raise NetlistError(f"{path}:{line}: expected ';' after {name}")
            found.append((master, name.lstrip("\\")))
    if modules == 0:
        raise NetlistError(f"{path}: no module")
    return found


def lef_sizes(paths):
    """width and height in um of every MACRO and SITE in the LEF files"""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes
