#!/usr/bin/env python3
"""Power window of a level's sign-off, from the workload's traffic trace"""

import argparse
import re
import sys
import tomllib

FIRST_PACKET = 198
PACKETS = 1000
MIN_BEAT_SHARE = 0.95
MIN_RESULT_SHARE = 0.45
MARK = "# power window, written by scripts/power_window.py"


def fail(message):
    print(f"power_window  {message}")
    sys.exit(1)


def read_trace(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().split()
            if header != ["cycle", "time_ns", "beat", "first_beat", "result", "axil"]:
                fail(f"{path}: unknown header {header}")
            for number, line in enumerate(handle, start=2):
                fields = line.split()
                if len(fields) != 6:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                cycle, time_ns, beat, first, result, axil = fields
                rows.append((int(cycle), float(time_ns), int(beat), int(first), int(result), int(axil)))
    except OSError as error:
        fail(f"cannot read the trace: {error}")
    if not rows:
        fail(f"{path}: no cycle traced")
    for index, row in enumerate(rows):
        if row[0] != index + 1:
            fail(f"{path}: cycle {row[0]} where {index + 1} was due (a second reset?)")
    return rows


def read_config(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def workload_period(config):
    workload = config.get("power", {}).get("workload", "")
    match = re.search(r"period_ns=([0-9.]+)", workload)
    return float(match.group(1)) if match else 0.909


def edge_time(rows, period, cycle):
    # Cycles are counted from the reset's release at the level's period. The
    # trace's own time must agree to the picosecond.
    start = rows[0][1]
    time_ns = start + (cycle - 1) * period
    traced = rows[cycle - 1][1]
    if abs(time_ns - traced) > 0.0015:
        fail(f"cycle {cycle} traced at {traced:.3f} ns, {time_ns:.3f} ns at the period of {period} ns")
    return round(time_ns, 3)


def window(rows, period):
    starts = [row[0] for row in rows if row[3]]
    if len(starts) <= FIRST_PACKET + PACKETS:
        fail(f"{len(starts)} packets traced, {FIRST_PACKET + PACKETS + 1} needed")
    first = starts[FIRST_PACKET]
    end = starts[FIRST_PACKET + PACKETS]
    return edge_time(rows, period, first), edge_time(rows, period, end), first, end


def config_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def with_window(text, lines):
    # Drops an earlier window from the [power] table and puts the new one
    # after its workload line.
    result = []
    in_power = False
    skip = False
    placed = False
    for line in text.splitlines():
        if line.strip().startswith("["):
            in_power = line.strip() == "[power]"
        if line.startswith(MARK):
            skip = True
            continue
        if skip and line.startswith("#"):
            continue
        skip = False
        if in_power and re.match(r"^(from_ns|to_ns)\s*=", line):
            continue
        result.append(line)
        if in_power and not placed and re.match(r"^workload\s*=", line):
            result.extend(lines)
            placed = True
    if not placed:
        fail("the configuration has no workload line in [power]")
    return "\n".join(result) + "\n"


def generate(args):
    rows = read_trace(args.trace)
    config = read_config(args.config)
    period = workload_period(config)
    from_ns, to_ns, first, end = window(rows, period)
    what = f"packets {FIRST_PACKET} to {FIRST_PACKET + PACKETS} of the workload"
    lines = [
        f"{MARK} from the traffic trace:",
        f"# {what}, core_clk cycles {first} to {end} after",
        f"# the reset's release at {period} ns a cycle",
        f"from_ns = {from_ns:.3f}",
        f"to_ns = {to_ns:.3f}",
    ]
    text = config_text(args.config)
    new_text = with_window(text, lines)
    if args.write:
        with open(args.config, "w") as handle:
            handle.write(new_text)
        print(f"power_window  {args.config}: from_ns {from_ns:.3f} to_ns {to_ns:.3f} written")
        return
    power = config.get("power", {})
    if new_text != text:
        fail(f"{args.config} differs: from_ns {power.get('from_ns')} to_ns {power.get('to_ns')}, "
             f"the trace gives {from_ns:.3f} and {to_ns:.3f}")
    print(f"power_window  {args.config} matches the trace: from_ns {from_ns:.3f} to_ns {to_ns:.3f}, {end - first} cycles")


def check(args):
    rows = read_trace(args.trace)
    config = read_config(args.config)
    power = config.get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        fail(f"{args.config} sets no window in [power]")
    from_ns = float(power["from_ns"])
    to_ns = float(power["to_ns"])
    inside = [row for row in rows if from_ns - 0.0005 <= row[1] < to_ns - 0.0005]
    if not inside:
        fail(f"no traced cycle between {from_ns} and {to_ns} ns")
    if rows[-1][1] < to_ns:
        fail(f"the window ends at {to_ns} ns, after the trace ({rows[-1][1]:.3f} ns)")
    cycles = len(inside)
    beats = sum(row[2] for row in inside) / cycles
    results = sum(row[4] for row in inside) / cycles
    axil = sum(row[5] for row in inside)
    summary = (f"{cycles} cycles from {from_ns} to {to_ns} ns: stream beats in {100 * beats:.1f}%, "
               f"results in {100 * results:.1f}%, AXI4-Lite busy in {axil}")
    misses = []
    if beats < MIN_BEAT_SHARE:
        misses.append(f"stream beats below {100 * MIN_BEAT_SHARE:.0f}%")
    if results < MIN_RESULT_SHARE:
        misses.append(f"results below {100 * MIN_RESULT_SHARE:.0f}%")
    if axil:
        misses.append("AXI4-Lite transfers in the window")
    if misses:
        fail(f"{summary}; " + ", ".join(misses))
    print(f"power_window  {summary}")


def plusargs(args):
    config = read_config(args.config)
    workload = config.get("power", {}).get("workload", "")
    if not workload:
        fail(f"{args.config} names no workload")
    words = []
    for part in re.split(r"[,\s]+", workload.strip()):
        if part:
            words.append(part if part.startswith("+") else "+" + part)
    print(" ".join(words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("generate")
    run.add_argument("--trace", required=True)
    run.add_argument("--config", required=True)
    run.add_argument("--write", action="store_true")
    run.set_defaults(function=generate)
    run = commands.add_parser("check")
    run.add_argument("--trace", required=True)
    run.add_argument("--config", required=True)
    run.set_defaults(function=check)
    run = commands.add_parser("plusargs")
    run.add_argument("--config", required=True)
    run.set_defaults(function=plusargs)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
