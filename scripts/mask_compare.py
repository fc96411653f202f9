#!/usr/bin/env python3
"""Mask comparison of two layouts"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only ECO may change
# A name is the part of the layer properties name before the dot, so every purpose of these
# layers (drawing, pin, label and the rest) is allowed.
ECO_LAYERS = ("mcon", "met1", "via", "met2", "via2", "met3")


def property_files():
    """Return the layer properties files of the kit and the platform, the kit's first"""
    files = []
    pdk_root = os.environ.get("PDK_ROOT")
    if pdk_root:
        files.append(os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp"))
    flow_home = os.environ.get("FLOW_HOME")
    if flow_home:
        files.append(os.path.join(flow_home, "platforms", "sky130hd", "sky130hd.lyp"))
    return [path for path in files if os.path.isfile(path)]


def layer_names(paths):
    """Map (layer, datatype) to a name such as met1.drawing from layer properties files"""
    names = {}
    for path in paths:
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = entry.findtext("source") or ""
            name = (entry.findtext("name") or "").split(" - ")[0].strip()
            number = source.split("@")[0]
            if not name or "/" not in number:
                continue
            layer, datatype = number.split("/", 1)
            if layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"mask_compare: FAIL, cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"mask_compare: FAIL, {path} has no cell {top_name}")
    return layout, top


def labels(top, index):
    """Count the flat labels of one layer by string and position"""
    found = Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def polygons(top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", default="batiste_fst")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--layer-properties", action="append", default=[],
                        help="layer properties file for the names (default: the kit's and the platform's)")
    parser.add_argument("--allow", action="append", default=list(ECO_LAYERS),
                        help="layer name that may change, in addition to " + ", ".join(ECO_LAYERS))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Name the layers
    paths = args.layer_properties or property_files()
    if not paths:
        sys.exit("mask_compare: FAIL, no layer properties file found (set PDK_ROOT or FLOW_HOME)")
    names = layer_names(paths)
    if not names:
        sys.exit(f"mask_compare: FAIL, no layer names in {', '.join(paths)}")
    print(f"mask_compare: {len(names)} layer names from {', '.join(paths)}", flush=True)

    # Read both layouts
    before, before_top = read_layout(args.before, args.top)
    after, after_top = read_layout(args.after, args.top)
    print(f"mask_compare: read both layouts in {time.time() - start:.1f} s", flush=True)
    if abs(before.dbu - after.dbu) > 1e-9:
        sys.exit(f"mask_compare: FAIL, database units differ ({before.dbu} and {after.dbu} um)")

    numbers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    if not numbers:
        sys.exit("mask_compare: FAIL, neither layout has a layer")

    # Compare layer by layer
    # Both regions go into one deep shape store, so that the XOR works on the cells and not on
    # the flat layout, which has millions of cell shapes per base layer.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    failed = []
    changed = []
    for number in sorted(numbers):
        layer_start = time.time()
        name = names.get(number, "unnamed")
        allowed = name.split(".")[0] in args.allow
        before_index = before.find_layer(*number)
        after_index = after.find_layer(*number)

        before_region = polygons(before_top, before_index, store)
        after_region = polygons(after_top, after_index, store)
        difference = before_region ^ after_region
        xor_count = difference.count()
        xor_area = difference.area() * before.dbu * before.dbu
        before_count = before_region.count()
        after_count = after_region.count()

        before_labels = labels(before_top, before_index)
        after_labels = labels(after_top, after_index)
        label_count = sum(((before_labels - after_labels) + (after_labels - before_labels)).values())

        # Judge the layer
        # A mask is the union of its layer's shapes, so a base layer passes when the XOR is empty
        # and no label differs. A different shape count there is reported: the router's li1
        # landing pads of vias on cell pins lie inside the pins' own li1 and add shapes, but
        # no mask area.
        same = xor_count == 0 and label_count == 0 and before_count == after_count
        same_mask = xor_count == 0 and label_count == 0
        if same:
            result = "same"
        elif same_mask and not allowed:
            result = f"same mask, {after_count - before_count:+} coincident shapes"
        elif allowed:
            result = "changed, allowed"
            changed.append(name)
        else:
            result = "FAIL"
            failed.append(f"{name} {number[0]}/{number[1]}")
        rows.append([name, f"{number[0]}/{number[1]}", before_count, after_count,
                     sum(before_labels.values()), sum(after_labels.values()),
                     xor_count, f"{xor_area:.4f}", label_count, result])
        print(f"mask_compare: {name:22} {number[0]:3}/{number[1]:<3} shapes {before_count:9} {after_count:9} "
              f"xor {xor_count:6} ({xor_area:.4f} um2) labels {label_count:4} differ  {result}"
              f"  [{time.time() - layer_start:.1f} s]", flush=True)

    # Refuse an empty layout
    empty = [label for column, label in ((2, args.before), (3, args.after))
             if sum(row[column] + row[column + 2] for row in rows) == 0]

    # Write the table
    elapsed = time.time() - start
    verdict = "FAIL" if failed or empty else "PASS"
    header = ["Layer", "GDS", "Shapes before", "Shapes after", "Labels before", "Labels after",
              "XOR shapes", "XOR area (um2)", "Labels differing", "Result"]
    title = "Mask comparison"
    with open(args.out, "w") as handle:
        handle.write(f"{title}\n{'=' * len(title)}\n\n")
        handle.write(f"The layout ``{args.after}`` is compared with ``{args.before}``, flattened from "
                     f"cell ``{args.top}``. Only {', '.join(args.allow)} may change.\n\n")
        handle.write(table(rows, header) + "\n\n")
        handle.write(f"Verdict: {verdict}. Of {len(rows)} layers, {len(changed)} changed on ECO layers and "
                     f"{len(failed)} failed, in {elapsed:.0f} s.\n")
        if failed:
            handle.write(f"\nFailing layers: {', '.join(failed)}.\n")
        if empty:
            handle.write(f"\nNo shapes under ``{args.top}`` in {', '.join(empty)}.\n")

    print(f"mask_compare: wrote {args.out}")
    if changed:
        print(f"mask_compare: changed on ECO layers: {', '.join(changed)}")
    if empty:
        print(f"mask_compare: FAIL, no shapes under {args.top} in {', '.join(empty)}")
    if failed:
        print(f"mask_compare: FAIL, {len(failed)} of {len(rows)} layers differ outside the ECO layers: "
              f"{', '.join(failed)}")
    if failed or empty:
        sys.exit(1)
    print(f"mask_compare: PASS, {len(rows)} layers, {len(changed)} changed on ECO layers, in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
