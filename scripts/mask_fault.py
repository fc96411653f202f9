#!/usr/bin/env python3
"""Layout with one base-layer shape moved"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="batiste_fst")
    parser.add_argument("--layer", default="66/20", help="layer/datatype of the moved shape (default: poly)")
    parser.add_argument("--cell-prefix", default="sky130_fd_sc_hd__inv_", help="start of the cell name to alter")
    parser.add_argument("--shift", type=float, default=0.05, help="move in x, in um")
    parser.add_argument("--label", action="store_true", help="rename a label instead of moving a shape")
    parser.add_argument("--in-top", action="store_true", help="alter a shape of the top cell itself")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_fault: {args.gds} has no cell {args.top}")
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"mask_fault: {args.gds} has no layer {args.layer}")

    kind = db.Shapes.STexts if args.label else db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths

    # Pick one placement of a matching cell
    target = None
    for instance in [] if args.in_top else top.each_inst():
        cell = layout.cell(instance.cell_index)
        if instance.is_regular_array() or not cell.name.startswith(args.cell_prefix):
            continue
        if any(True for _ in cell.shapes(index).each(kind)):
            target = instance
            break
    if target is None and not args.in_top:
        sys.exit(f"mask_fault: no single placement of a {args.cell_prefix}* cell with such shapes on {args.layer}")

    # Alter one shape in a private copy of the cell
    # The copy serves this placement alone, so every other placement of the cell is unchanged.
    if args.in_top:
        original = copy = top
    else:
        original = layout.cell(target.cell_index)
        copy = layout.cell(layout.add_cell(original.name + "_fault"))
        copy.copy_shapes(original)
        target.cell_index = copy.cell_index()
    shape = next(iter(copy.shapes(index).each(kind)), None)
    if shape is None:
        sys.exit(f"mask_fault: {original.name} has no such shape on {args.layer}")
    if args.label:
        change = f"renamed the {args.layer} label {shape.text_string} to {shape.text_string}_fault"
        shape.text_string += "_fault"
    else:
        change = f"moved the {args.layer} shape {shape.dbbox()} by {args.shift} um in x"
        shape.transform(db.DTrans(args.shift, 0.0))

    layout.write(args.out)
    origin = db.DVector() if args.in_top else target.dcplx_trans.disp
    print(f"mask_fault: {change} in {original.name} at ({origin.x:.3f}, {origin.y:.3f}), wrote {args.out}")


if __name__ == "__main__":
    main()
