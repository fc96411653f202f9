#!/usr/bin/env python3
"""SRAM geometry in the hand-off GDS"""

import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    """Return the flat shape count of a cell per layer and datatype"""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check that the GDS holds the SRAM layout and not only references")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="SRAM cell name")
    parser.add_argument("--reference", required=True, help="the kit's GDS of the SRAM")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts
    print(f"check_gds_macros: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    kit = db.Layout()
    kit.read(args.reference)
    cell = layout.cell(args.cell)
    kit_cell = kit.cell(args.cell)
    if kit_cell is None:
        sys.exit(f"check_gds_macros: {args.reference} has no cell {args.cell}")
    if cell is None:
        sys.exit(f"check_gds_macros: fail, {args.gds} has no cell {args.cell}")

    # Count the placements and the geometry
    top = layout.top_cell()
    placements = sum(1 for _ in top.each_inst() if _.cell_index == cell.cell_index())
    ghost = cell.is_ghost_cell() or cell.is_empty()
    counts = shape_counts(layout, cell)
    kit_counts = shape_counts(kit, kit_cell)
    shapes = sum(counts.values())
    kit_shapes = sum(kit_counts.values())
    missing = sorted(key for key in kit_counts if counts.get(key, 0) != kit_counts[key])
    lines = [
        f"top cell {top.name}, {placements} placements of {args.cell}",
        f"{args.cell}: {shapes} shapes on {len(counts)} layers, {len(list(cell.each_child_cell()))} child cells"
        f", kit GDS {kit_shapes} shapes on {len(kit_counts)} layers",
    ]
    verdict = "pass"
    if ghost or shapes == 0:
        verdict = "fail, the SRAM cell is an empty reference"
    elif missing:
        verdict = f"fail, {len(missing)} layers differ from the kit's GDS, such as {missing[0]}"
    elif placements == 0:
        verdict = "fail, the top cell places no SRAM"
    lines.append(f"verdict: {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"check_gds_macros: {line}")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
