#!/usr/bin/env python3
"""Reset window of a finished layout, from the window lines of its stage log."""
import re
import sys

CORNERS = ("slow", "fast")
PORTS = ("s_axis_tready", "result_valid")
SYNCHRONIZERS = ("u_stream_port_reset", "u_result_port_reset")
LEAD_LIMIT = 20.0

LINE = re.compile(r"^\S+ window (\S+) (setup core_rst_n to \S+|removal \S+|recovery \S+|lead axil_clk) (\S+) ps$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: reset_window.py STAGE_LOG")
    figures = {}
    with open(sys.argv[1]) as log:
        for line in log:
            match = LINE.match(line.strip())
            if match:
                corner, item, value = match.groups()
                figures[(corner, item)] = value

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

    for fault in faults:
        print(f"fault  {fault}")
    summary = ", ".join(f"{kind} {value:.1f}" for kind, value in worst.items())
    if faults:
        print(f"reset_window  {len(faults)} of {len(expected)} items fail: {faults[0]}")
        sys.exit(1)
    print(f"reset_window  {len(expected)} items hold (ps): {summary}")


if __name__ == "__main__":
    main()
