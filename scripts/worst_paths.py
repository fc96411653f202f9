#!/usr/bin/env python3
"""Five worst paths of a sign-off run, per mode: setup at the slow corner and hold at the fast one

Reads the timing reports that the sign-off command writes (timing/MODE/CORNER/setup.rpt and
hold.rpt) and prints an RST table with start, end, clock pair and slack. A missing report, a path
without a slack line, or a report without paths stops the script.
"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = [("setup", "ss_100C_1v60"), ("hold", "ff_n40C_1v95")]


def fail(text):
    sys.exit(f"worst_paths: {text}")


def read_paths(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        launch = re.search(r"clocked by (\S+?)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\n\s*\(([^)]*)\)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not end or not slack:
            fail(f"cannot read a path of {path} that starts at {start}")
        capture = re.search(r"(?:clocked by|clock) (\S+)\s*$", end.group(2))
        launch_clock = launch.group(1) if launch else "(input)"
        capture_clock = capture.group(1) if capture else end.group(2)
        paths.append((float(slack.group(1)), start, end.group(1), f"{launch_clock} to {capture_clock}"))
    if not paths:
        fail(f"no paths in {path}")
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--label", required=True)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    rows = []
    for mode in ("func", "shift"):
        for check, corner in CHECKS:
            for slack, start, end, clocks in read_paths(Path(args.run) / "timing" / mode / corner / f"{check}.rpt")[:args.count]:
                rows.append((args.label, mode, f"{check} {corner}", start, end, clocks, f"{slack:+.3f}"))
    heads = ("Release", "Mode", "Check", "Start", "End", "Clocks", "Slack (ns)")
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(heads)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(heads, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
