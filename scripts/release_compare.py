#!/usr/bin/env python3
"""Before-and-after table of two releases"""

import argparse
import json
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def fail(text):
    sys.exit(f"release_compare: {text}")


def read_release(signoff, own):
    """Read one release's sign-off report and own clock and hold-buffer reports"""
    report_path = Path(signoff) / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    checks = report.get("checks", {})

    clocks = {}
    clock_path = Path(own) / "clock_report.txt"
    if not clock_path.is_file():
        fail(f"missing {clock_path}")
    for line in clock_path.read_text().splitlines()[1:]:
        words = line.split()
        if len(words) == 11:
            mode, clock, tree, corner = words[:4]
            clocks[(mode, tree, corner)] = (float(words[7]), float(words[9]), int(words[4]))
        elif not line.startswith("limits:"):
            fail(f"cannot read line '{line}' of {clock_path}")
    if len(clocks) != 18:
        fail(f"{clock_path} holds {len(clocks)} rows, 18 expected")

    hold_path = Path(own) / "hold_buffers.txt"
    if not hold_path.is_file():
        fail(f"missing {hold_path}")
    hold = None
    for line in hold_path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "total":
            hold = (int(words[1]), float(words[3]))
    if hold is None:
        fail(f"no total line in {hold_path}")

    return {"figures": figures, "checks": checks, "clocks": clocks, "hold": hold, "notes": report}


def figure(release, name, scale=1.0, digits=3):
    value = release["figures"].get(name)
    if value is None:
        fail(f"no figure {name}")
    return f"{value * scale:,.{digits}f}"


def check_text(release, name, item=None):
    check = release["checks"].get(name)
    if check is None:
        fail(f"no check {name}")
    if item is None:
        return check["status"]
    for entry in check.get("items", []):
        if entry["name"] == item:
            return entry["text"]
    fail(f"no item {item} in check {name}")


def nets_rerouted(release):
    """Rerouted nets, where the release was judged against a frozen start"""
    value = release["figures"].get("nets_rerouted")
    if value is not None:
        return f"{value:,.0f}"
    if check_text(release, "frozen") == "n/a":
        return "n/a (laid out from RTL)"
    fail("no figure nets_rerouted, and the frozen check ran")


def rows(before, after):
    table = []

    def add(label, function):
        table.append((label, function(before), function(after)))

    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            add(f"{kind.capitalize()} slack, {mode}, ss / tt / ff (ns)",
                lambda release, mode=mode, kind=kind: " / ".join(
                    figure(release, f"{kind}_slack_{mode}_{corner}_ns") for corner in CORNERS))
    add("Hold buffers, count (share of cell area)",
        lambda release: f"{release['hold'][0]:,} ({release['hold'][1]:.3f}%)")
    for mode, trees in (("func", (("r", "rclk"), ("d", "dclk"), ("c", "cfgclk"))),
                        ("shift", (("r", "tclk, r tree"), ("d", "tclk, d tree"), ("c", "tclk, c tree")))):
        for tree, name in trees:
            add(f"Insertion / skew, {name}, ss / tt / ff (ns)",
                lambda release, mode=mode, tree=tree: " / ".join(
                    f"{release['clocks'][(mode, tree, corner)][0]:.3f}" for corner in CORNERS)
                + " ; " + " / ".join(f"{release['clocks'][(mode, tree, corner)][1]:.3f}" for corner in CORNERS))
    add("Registers on the functional trees",
        lambda release: f"{sum(release['clocks'][('func', tree, 'ss_100C_1v60')][2] for tree in 'rdc'):,}")
    add("Latency, testbench (dclk cycles)", lambda release: figure(release, "bench_latency_cycles", digits=0))
    add("Power (mW)", lambda release: figure(release, "power_mw", digits=1))
    add("Static IR drop, vccd1 (%)", lambda release: figure(release, "ir_drop_pct"))
    add("Cell area (um2)", lambda release: figure(release, "cell_area_um2", digits=0))
    add("Placed cells", lambda release: figure(release, "placed_cells", digits=0))
    add("Utilization (%)", lambda release: figure(release, "utilisation_pct", digits=2))
    add("Wire length (mm)", lambda release: figure(release, "wire_length_um", scale=0.001, digits=0))
    add("Nets rerouted against the frozen start", nets_rerouted)
    add("DRC markers, router violations",
        lambda release: f"{figure(release, 'drc_violations', digits=0)}, {figure(release, 'router_violations', digits=0)}")
    add("Antennas", lambda release: check_text(release, "antenna", "nets"))
    return table


def write_table(path, names, table, command):
    widths = [max(len(row[column]) for row in table + [("Figure",) + tuple(names)]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/release_compare.py ({command}); do not edit.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(("Figure",) + tuple(names), widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=3, metavar=("NAME", "SIGNOFF", "OWN"), required=True)
    parser.add_argument("--after", nargs=3, metavar=("NAME", "SIGNOFF", "OWN"), required=True)
    parser.add_argument("--before-grade", metavar="SIGNOFF",
                        help="a run of another grade's configuration on the before layout, whose figures and "
                             "checks replace those of --before where it has them (timing and power)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"release_compare: reading {args.before[1]} and {args.after[1]}")
    before = read_release(args.before[1], args.before[2])
    if args.before_grade:
        grade_path = Path(args.before_grade) / "report.json"
        if not grade_path.is_file():
            fail(f"missing {grade_path}")
        grade = json.loads(grade_path.read_text())
        before["figures"].update(grade.get("figures", {}))
        before["checks"].update(grade.get("checks", {}))
    after = read_release(args.after[1], args.after[2])
    table = rows(before, after)
    command = " ".join(["--before", *args.before] + (["--before-grade", args.before_grade] if args.before_grade else [])
                       + ["--after", *args.after])
    write_table(args.out, (args.before[0], args.after[0]), table, command)
    print(f"release_compare: {len(table)} rows written to {args.out}")


if __name__ == "__main__":
    main()
