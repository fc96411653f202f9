#!/usr/bin/env python3
"""Port shapes on the drawing datatype"""

import sys

import klayout.db as kdb

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()

    # Copy the top cell's own pin shapes
    # The stream puts the block's ports on the pin datatype alone, so wires from a parent
    # would stop short of them.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_text():
                continue
            top.shapes(drawing).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"gds_pins: no port shapes in {source}")

    layout.write(target)
    print(f"gds_pins: copied {copied} port shapes to datatype {DRAWING_DATATYPE}, wrote {target}")


if __name__ == "__main__":
    main()
