#!/usr/bin/env python3
# Cells per unit

import argparse
import collections
import os
import re
import sys

MODULE_START = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^  (\S+)\s+(\\\S+|\S+)\s*\($")
REGISTER = re.compile(r"^sky130_fd_sc_hd__(df|edf|sdf|sedf|dl)")
BUFFER_OR_TIE = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|conb)_")
CELL_PREFIX = "sky130_fd_sc_hd__"

# Split these units one level down
SPLIT = {"u_ingress", "u_joiner"}
# Group these children into one row each
GROUPS = [(re.compile(r"^u_joiner/g_lane\["), "u_joiner/g_lane"), (re.compile(r"^u_joiner/u_setup$"), "u_joiner/u_setup")]


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            start = MODULE_START.match(line)
            if start:
                current = start.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            instance = INSTANCE.match(line)
            if instance:
                modules[current].append((instance.group(1), instance.group(2).lstrip("\\")))
    return modules


def tally(modules, module, totals=None):
    if totals is None:
        totals = collections.Counter()
    for kind, _ in modules[module]:
        if kind in modules:
            tally(modules, kind, totals)
        elif kind.startswith(CELL_PREFIX):
            totals["cells"] += 1
            if REGISTER.match(kind):
                totals["registers"] += 1
            if BUFFER_OR_TIE.match(kind):
                totals["buffers"] += 1
        else:
            totals["macros"] += 1
    return totals


def unit_name(path):
    for pattern, name in GROUPS:
        if pattern.match(path):
            return name
    return path


def count_units(modules, top):
    units = collections.defaultdict(collections.Counter)

    # Count the top's own cells and each unit's tree
    for kind, name in modules[top]:
        if kind not in modules:
            units["top level"]["cells" if kind.startswith(CELL_PREFIX) else "macros"] += 1
            if REGISTER.match(kind):
                units["top level"]["registers"] += 1
            if BUFFER_OR_TIE.match(kind):
                units["top level"]["buffers"] += 1
            continue
        if name not in SPLIT:
            units[unit_name(name)].update(tally(modules, kind))
            continue

        # Open a split unit one level down
        for child_kind, child_name in modules[kind]:
            path = f"{name}/{child_name}"
            if child_kind in modules:
                units[unit_name(path)].update(tally(modules, child_kind))
            elif child_kind.startswith(CELL_PREFIX):
                units[name]["cells"] += 1
                if REGISTER.match(child_kind):
                    units[name]["registers"] += 1
                if BUFFER_OR_TIE.match(child_kind):
                    units[name]["buffers"] += 1
            else:
                units[name]["macros"] += 1
    return units


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of a synthesized netlist per unit.")
    parser.add_argument("netlists", nargs="+", help="label=netlist, one column pair each")
    parser.add_argument("--top", default="batiste_fst")
    parser.add_argument("--output", help="table file (default: standard output)")
    arguments = parser.parse_args()

    # Read every netlist
    columns = []
    for item in arguments.netlists:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"unit_cells: give label=netlist, not {item}")
        if not os.path.isfile(path):
            sys.exit(f"unit_cells: {path} is missing")
        print(f"unit_cells: reading {path}", file=sys.stderr)
        modules = read_netlist(path)
        if arguments.top not in modules:
            sys.exit(f"unit_cells: no module {arguments.top} in {path}")
        units = count_units(modules, arguments.top)
        total = tally(modules, arguments.top)
        print(f"unit_cells: {label}: {total['cells']} cells, {total['registers']} registers, "
              f"{total['buffers']} buffers and ties, {total['macros']} macros", file=sys.stderr)
        columns.append((label, path, units, total))

    # Check that the units add up
    for label, _, units, total in columns:
        for key in ("cells", "registers", "macros"):
            summed = sum(unit[key] for unit in units.values())
            if summed != total[key]:
                sys.exit(f"unit_cells: {label}: units hold {summed} {key}, the netlist {total[key]}")

    # Write the table
    names = sorted({name for _, _, units, _ in columns for name in units},
                   key=lambda name: (name == "top level", -columns[-1][2][name]["cells"], name))
    header = ["Unit"]
    for label, _, _, _ in columns:
        header += [f"Cells {label}", f"Registers {label}"]
    rows = [[name] + [f"{units[name][key]:,}" for _, _, units, _ in columns for key in ("cells", "registers")]
            for name in names]
    rows.append(["total"] + [f"{total[key]:,}" for _, _, _, total in columns for key in ("cells", "registers")])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/unit_cells.py from " + ", ".join(path for _, path, _, _ in columns), "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as table:
            table.write(text)
        print(f"unit_cells: wrote {arguments.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
