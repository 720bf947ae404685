#!/usr/bin/env python3
"""Reset window of a finished layout, from the window lines of its stage log."""
import re
import sys

CORNERS = ("slow", "fast")
PORTS = ("s_axis_tready", "result_valid")
SYNCHRONIZERS = ("u_stream_port_reset", "u_result_port_reset")
LEAD_LIMIT = 20.0

LINE = re.compile(r"^\S+ window (\S+) (setup core_rst_n to \S+|removal \S+|recovery \S+|lead axil_clk) (\S+) ps$")
CLOSED = re.compile(r"^\S+ window closed (\S+) at core_rst_n 0: (\S+)$")


def main():
    arguments = sys.argv[1:]
    pin_gates = "--pin-gates" in arguments
    arguments = [argument for argument in arguments if argument != "--pin-gates"]
    if len(arguments) != 1:
        sys.exit("usage: reset_window.py [--pin-gates] STAGE_LOG")
    figures = {}
    closed = {}
    with open(arguments[0]) as log:
        for line in log:
            match = LINE.match(line.strip())
            if match:
                corner, item, value = match.groups()
                figures[(corner, item)] = value
            match = CLOSED.match(line.strip())
            if match:
                closed[match.group(1)] = match.group(2)

    expected = []
    for corner in CORNERS:
        expected += [(corner, f"setup core_rst_n to {port}") for port in PORTS]
        for synchronizer in SYNCHRONIZERS:
            expected += [(corner, f"removal {synchronizer}"), (corner, f"recovery {synchronizer}")]
        expected.append((corner, "lead axil_clk"))

    faults = []
    worst = {}
    for corner, item in expected:
        text = figures.get((corner, item))
        if text is None:
            faults.append(f"{corner} {item}: no figure in the log")
            continue
        try:
            value = float(text)
        except ValueError:
            faults.append(f"{corner} {item}: {text}")
            continue
        print(f"{corner:5} {item:42} {value:8.1f} ps")
        if item.startswith("lead"):
            if value > LEAD_LIMIT:
                faults.append(f"{corner} axil_clk leads by {value:.1f} ps, over {LEAD_LIMIT:.0f}")
            kind = f"lead {corner}"
            worst[kind] = max(worst.get(kind, value), value)
        else:
            if value < 0:
                faults.append(f"{corner} {item} misses by {-value:.1f} ps")
            kind = item.split()[0]
            worst[kind] = min(worst.get(kind, value), value)

    # With pin reset gates, core_rst_n at 0 must hold each port at 0 by
    # itself, which is the reason for the setup exception through the
    # synchronizer's clear.
    if pin_gates:
        for port in PORTS:
            expected.append(("any", f"closed {port}"))
            value = closed.get(port)
            print(f"any   {'closed ' + port + ' at core_rst_n 0':42} {value or 'none':>8}")
            if value != "0":
                faults.append(f"{port} is {value or 'not reported'} with core_rst_n at 0, not 0")

    for fault in faults:
        print(f"fault  {fault}")
    summary = ", ".join(f"{kind} {value:.1f}" for kind, value in worst.items())
    if faults:
        print(f"reset_window  {len(faults)} of {len(expected)} items fail: {faults[0]}")
        sys.exit(1)
    print(f"reset_window  {len(expected)} items hold (ps): {summary}")


if __name__ == "__main__":
    main()
