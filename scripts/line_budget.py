#!/usr/bin/env python3
"""Clock line delay per millimetre"""
import argparse
import os
import re
import sys


def parse_cells(path, names):
    """Return {cell: {'cap': input cap (pF), 'arcs': {table_name: (idx1, idx2, values)}}}."""
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find('cell ("%s")' % name)
        if start < 0:
            sys.exit("line_budget: cell %s not in %s" % (name, path))
        depth = 0
        end = text.index("{", start)
        for pos in range(end, len(text)):
            if text[pos] == "{":
                depth += 1
            elif text[pos] == "}":
                depth -= 1
                if depth == 0:
                    end = pos
                    break
        body = text[start:end]
        caps = [float(c) for c in re.findall(r'pin \("A[0-9]?"\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)', body)]
        if not caps:
            sys.exit("line_budget: no input capacitance for %s" % name)
        out = body[body.index('direction : "output"'):] if 'direction : "output"' in body else body
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            m = re.search(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                          out, re.S)
            if not m:
                sys.exit("line_budget: no %s table for %s" % (kind, name))
            idx1 = [float(v) for v in m.group(1).split(",")]
            idx2 = [float(v) for v in m.group(2).split(",")]
            rows = [[float(v) for v in r.split(",")] for r in re.findall(r'"([^"]*)"', m.group(3))]
            tables[kind] = (idx1, idx2, rows)
        cells[name] = {"cap": max(caps), "tables": tables}
    return cells


def lookup(table, slew, load):
    idx1, idx2, rows = table

    def bracket(idx, v):
        for i in range(len(idx) - 2):
            if v < idx[i + 1]:
                return i
        return len(idx) - 2

    i = bracket(idx1, slew)
    j = bracket(idx2, load)
    x = (slew - idx1[i]) / (idx1[i + 1] - idx1[i])
    y = (load - idx2[j]) / (idx2[j + 1] - idx2[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j]
            + (1 - x) * y * rows[i][j + 1] + x * y * rows[i + 1][j + 1])


def pair_stage(first, second, length_mm, c_per_mm, r_per_mm, next_cap):
    """Steady-state delay of a small inverter driving a large one that drives the segment, in ns."""
    wire_c = c_per_mm * length_mm
    wire_r = r_per_mm * length_mm
    slew = 0.1
    for _ in range(50):
        inner = second["cap"]
        mid_slew = (lookup(first["tables"]["rise_transition"], slew, inner)
                    + lookup(first["tables"]["fall_transition"], slew, inner)) / 2.0
        load = wire_c + next_cap
        new = (lookup(second["tables"]["rise_transition"], mid_slew, load)
               + lookup(second["tables"]["fall_transition"], mid_slew, load)) / 2.0
        new = (new ** 2 + (2.2 * 0.38 * wire_r * wire_c * 1e-3) ** 2) ** 0.5
        if abs(new - slew) < 1e-6:
            break
        slew = new
    delay = ((lookup(first["tables"]["cell_rise"], slew, inner) + lookup(first["tables"]["cell_fall"], slew, inner)) / 2.0
             + (lookup(second["tables"]["cell_rise"], mid_slew, load)
                + lookup(second["tables"]["cell_fall"], mid_slew, load)) / 2.0)
    wire = (0.38 * wire_r * wire_c + wire_r * next_cap) * 1e-3
    return delay + wire, slew


def stage(cell, parallel, length_mm, c_per_mm, r_per_mm, next_cap):
    """Steady-state delay of one stage and its segment, in ns."""
    wire_c = c_per_mm * length_mm
    wire_r = r_per_mm * length_mm
    # a stage of n cells in parallel drives the load as n cells each driving 1/n of it
    load = (wire_c + next_cap) / parallel
    slew = 0.1
    for _ in range(50):
        rise = lookup(cell["tables"]["rise_transition"], slew, load)
        fall = lookup(cell["tables"]["fall_transition"], slew, load)
        new = (rise + fall) / 2.0
        # the wire slows the edge at the far end (a ramp through a distributed RC line)
        new = (new ** 2 + (2.2 * 0.38 * wire_r * wire_c * 1e-3) ** 2) ** 0.5
        if abs(new - slew) < 1e-6:
            break
        slew = new
    delay = (lookup(cell["tables"]["cell_rise"], slew, load) + lookup(cell["tables"]["cell_fall"], slew, load)) / 2.0
    wire = (0.38 * wire_r * wire_c + wire_r * next_cap) * 1e-3  # ohm * pF = ps
    return delay + wire, slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--c-per-mm", type=float, required=True, help="line capacitance, pF per mm")
    parser.add_argument("--r-per-mm", type=float, required=True, help="line resistance, ohm per mm")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--segment", type=float, default=1.4, help="segment length of the fixed-pitch column, mm")
    args = parser.parse_args()
    drivers = [
        ("sky130_fd_sc_hd__clkbuf_16", 1),
        ("sky130_fd_sc_hd__clkbuf_16", 2),
        ("sky130_fd_sc_hd__clkinv_16", 1),
        ("sky130_fd_sc_hd__clkinv_16", 2),
        ("sky130_fd_sc_hd__clkinv_8", 1),
        ("sky130_fd_sc_hd__clkinv_4+sky130_fd_sc_hd__clkinv_16", 1),
    ]
    cells = parse_cells(args.liberty, sorted({name for d in drivers for name in d[0].split("+")}))
    print(".. Generated by scripts/line_budget.py (--c-per-mm %g --r-per-mm %g) from %s; do not edit"
          % (args.c_per_mm, args.r_per_mm, os.path.basename(args.liberty)))
    print()
    print("Repeated clock lines at %s: %.3f pF and %.0f ohm per mm of line" % (args.corner, args.c_per_mm, args.r_per_mm))
    print()
    head = ("Driver", "Input (pF)", "Stage at %.1f mm (ns)" % args.segment, "ns per mm at %.1f mm" % args.segment,
            "Best segment (um)", "ns per mm", "2.9 mm (ns)", "5.7 mm (ns)")
    rows = []
    for name, parallel in drivers:
        parts = [cells[part] for part in name.split("+")]
        cell = parts[-1]
        cin = parts[0]["cap"] * parallel

        def run(length):
            if len(parts) == 2:
                return pair_stage(parts[0], parts[1], length, args.c_per_mm, args.r_per_mm, cin)
            return stage(cell, parallel, length, args.c_per_mm, args.r_per_mm, cin)

        best = None
        for length_um in range(100, 3001, 25):
            length = length_um / 1000.0
            delay, slew = run(length)
            per_mm = delay / length
            if best is None or per_mm < best[0]:
                best = (per_mm, length_um, delay, slew)
        per_mm, length_um, delay, slew = best

        def span(mm):
            count = max(1, round(mm * 1000.0 / length_um))
            if len(parts) == 1 and "inv" in name and count % 2:
                count += 1
            return count * run(mm / count)[0]

        label = name.replace("sky130_fd_sc_hd__", "") + (" x%d" % parallel if parallel > 1 else "")
        fixed = run(args.segment)[0]
        rows.append((label, "%.4f" % cin, "%.3f" % fixed, "%.3f" % (fixed / args.segment), "%d" % length_um,
                     "%.3f" % per_mm, "%.2f" % span(2.9), "%.2f" % span(5.7)))
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(head)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)))
    print(rule)
    for r in rows:
        print("  ".join(v.ljust(w) for v, w in zip(r, widths)))
    print(rule)


if __name__ == "__main__":
    main()
