#!/usr/bin/env python3
"""Static drop maps of a sign-off run, and the current placed around the worst point"""

import argparse
import csv
import json
import math
import os
import subprocess
import sys
import tomllib

SUPPLY_V = 0.7
SCALE_MV = 17.5
PIXEL_UM = 1.0
BAND_UM = 20.0


def fail(message):
    print(f"ir_map  {message}")
    sys.exit(1)


def read_drops(path, net):
    # Each row is a pin or a wire node on the net. The drop of VDD is from the
    # supply down, that of VSS from ground up.
    drops = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unknown header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 6:
                    fail(f"{path}:{number}: cannot read {row}")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                drop = SUPPLY_V - volts if net == "VDD" else volts
                drops.append((x, y, drop, row[0], row[2]))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path}: no node")
    return drops


def read_die(def_path):
    try:
        with open(def_path) as handle:
            units = None
            for line in handle:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields and fields[0] == "DIEAREA":
                    numbers = [float(field) for field in fields if field.lstrip("-").isdigit()]
                    return [number / units for number in numbers[:4]]
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    fail(f"{def_path}: no DIEAREA")


def colour(fraction):
    # blue through green and yellow to red, then white above the scale
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (60, 190, 80)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def draw(args):
    drops = read_drops(args.voltage, args.net)
    x0, y0, x1, y1 = read_die(args.def_file)
    columns = math.ceil((x1 - x0) / PIXEL_UM)
    rows = math.ceil((y1 - y0) / PIXEL_UM)
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _, _ in drops:
        column = min(columns - 1, max(0, int((x - x0) / PIXEL_UM)))
        row = min(rows - 1, max(0, int((y1 - y) / PIXEL_UM)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = bytearray()
    for row in worst:
        for drop in row:
            pixels.extend((0, 0, 0) if drop is None else colour(drop * 1000.0 / SCALE_MV))
    ppm = args.out + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        handle.write(pixels)
    peak = max(drops, key=lambda item: item[2])
    title = (f"{args.title}  {args.net}: worst {1000 * peak[2]:.2f} mV ({100 * peak[2] / SUPPLY_V:.2f}%) "
             f"at ({peak[0]:.1f}, {peak[1]:.1f}) um; scale 0 to {SCALE_MV} mV (2.5%), white above")
    # The picture holds no date, so a rebuild gives the same file.
    comment = f"drawn by scripts/ir_map.py from {args.voltage}"
    command = ["convert", ppm, "-filter", "point", "-resize", "300%", "-gravity", "north", "-background", "white",
               "-splice", "0x28", "-font", "DejaVu-Sans", "-pointsize", "13", "-annotate", "+0+6", title, "-set", "comment", comment,
               "-define", "png:exclude-chunks=date,time", "-colors", "64", "PNG8:" + args.out]
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"convert failed: {error}")
    os.remove(ppm)
    print(f"ir_map  {args.out}: {args.net} worst {1000 * peak[2]:.2f} mV at ({peak[0]:.1f}, {peak[1]:.1f}) um "
          f"on {peak[4]} ({peak[3]})")


def read_positions(def_path):
    # placed instances' lower-left corners, in um
    positions = {}
    try:
        with open(def_path) as handle:
            units = 1000.0
            in_components = False
            for line in handle:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[:1] == ["COMPONENTS"]:
                    in_components = True
                elif fields[:2] == ["END", "COMPONENTS"]:
                    break
                elif in_components and fields[:1] == ["-"]:
                    if "(" in fields:
                        at = fields.index("(")
                        name = fields[1].replace("\\", "")
                        positions[name] = (float(fields[at + 1]) / units, float(fields[at + 2]) / units)
    except (OSError, ValueError) as error:
        fail(f"cannot read {def_path}: {error}")
    if not positions:
        fail(f"{def_path}: no placed component")
    return positions


def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                fail(f"{path}: unknown header {header}")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                power[fields[0].replace("\\", "")] = (fields[1], float(fields[-1]))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return power


def kind(cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith(("BUF", "INV", "CKINV", "HB")) and "x" in cell:
        return "buffer"
    if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG")):
        return "register"
    return "logic"


def cause(args):
    run = args.run
    drops = read_drops(os.path.join(run, "ir", f"{args.net}.voltage.csv"), args.net)
    peak = max(drops, key=lambda item: item[2])
    positions = read_positions(args.def_file)
    power = read_power(os.path.join(run, "power", "instances.tsv"))
    try:
        report = json.load(open(os.path.join(run, "report.json")))
        power_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the power figure of {run}: {error}")
    allowances = {}
    if args.config:
        try:
            with open(args.config, "rb") as handle:
                table = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {args.config}: {error}")
        allowances = {master: float(value) for master, value in table.items()}
    x0, y0, x1, y1 = read_die(args.def_file)
    missing = [name for name in power if name not in positions and power[name][1] > 0]
    if missing:
        fail(f"{len(missing)} instances with power have no place in the DEF, such as {missing[0]}")
    print(f"ir_map  {args.title} {args.net}: worst {1000 * peak[2]:.2f} mV ({100 * peak[2] / SUPPLY_V:.2f}%) at "
          f"({peak[0]:.1f}, {peak[1]:.1f}) um, power {power_mw:.2f} mW")
    # power in bands of the die's width, and around the worst point
    bands = math.ceil((x1 - x0) / BAND_UM)
    by_band = [dict() for _ in range(bands)]
    around = {}
    for name, (cell, watts) in power.items():
        x, y = positions[name]
        watts += allowances.get(cell, 0.0) / 1000.0
        band = min(bands - 1, max(0, int((x - x0) / BAND_UM)))
        by_band[band][kind(cell)] = by_band[band].get(kind(cell), 0.0) + watts
        if abs(x - peak[0]) <= BAND_UM and abs(y - peak[1]) <= BAND_UM:
            around[kind(cell)] = around.get(kind(cell), 0.0) + watts
    if peak[3] in power:
        cell, watts = power[peak[3]]
        allowance = allowances.get(cell, 0.0)
        print(f"  the worst point is a supply pin of {peak[3]} ({cell}), {1000 * watts:.3f} mW in the instance list"
              + (f" and {1000 * watts + allowance:.3f} mW with the allowance" if allowance else ""))
    print("  power of the IR run, each SRAM with its allowance")
    print(f"  cells within {BAND_UM:.0f} um of the worst point (by origin): " +
          ", ".join(f"{key} {1000 * value:.2f} mW" for key, value in sorted(around.items())))
    for band, kinds in enumerate(by_band):
        total = sum(kinds.values())
        text = ", ".join(f"{key} {1000 * value:.2f}" for key, value in sorted(kinds.items()))
        print(f"  x {x0 + band * BAND_UM:5.0f} to {x0 + (band + 1) * BAND_UM:5.0f} um: {1000 * total:6.2f} mW ({text})")
    # worst drop along the die's width, at every 20 um
    worst_by_band = [0.0] * bands
    for x, y, drop, _, _ in drops:
        band = min(bands - 1, max(0, int((x - x0) / BAND_UM)))
        worst_by_band[band] = max(worst_by_band[band], drop)
    print("  worst drop by band (mV): " + " ".join(f"{1000 * drop:.1f}" for drop in worst_by_band))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("draw")
    run.add_argument("--voltage", required=True)
    run.add_argument("--net", choices=["VDD", "VSS"], required=True)
    run.add_argument("--def", dest="def_file", required=True)
    run.add_argument("--title", required=True)
    run.add_argument("--out", required=True)
    run.set_defaults(function=draw)
    run = commands.add_parser("cause")
    run.add_argument("--run", required=True)
    run.add_argument("--net", choices=["VDD", "VSS"], required=True)
    run.add_argument("--def", dest="def_file", required=True)
    run.add_argument("--title", required=True)
    run.add_argument("--config")
    run.set_defaults(function=cause)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
