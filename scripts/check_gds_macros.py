#!/usr/bin/env python3
"""SRAM geometry and pins in the hand-off GDS"""

import argparse
import sys
from collections import Counter

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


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


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def lef_pins(path):
    """Return the abstract's pin shapes as (pin, layer, box) in nm"""
    shapes = Counter()
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin, layer = words[1], None
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(word) * 1000) for word in words[1:5])
                shapes[(pin, layer, box(x0, y0, x1, y1))] += 1
            elif pin and words[0] == "POLYGON":
                sys.exit(f"check_gds_macros: {path} has a polygon on pin {pin}, which this check does not read")
            elif words[0] == "OBS":
                break
    if not shapes:
        sys.exit(f"check_gds_macros: {path} has no pin shapes")
    return shapes


def def_pins(path):
    """Return the layout's pin shapes as (pin, layer, box) in nm"""
    scale = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            elif line.startswith("PINS "):
                text = []
                for pin_line in handle:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                break
    if scale is None or not text:
        sys.exit(f"check_gds_macros: {path} has no units or no PINS section")

    # Place each port's shapes at its location
    shapes = Counter()
    for entry in " ".join(text).split(" ;"):
        words = entry.split()
        if "-" not in words:
            continue
        pin = words[words.index("-") + 1]
        ports = [[]]
        for index, word in enumerate(words):
            if word == "PORT" and ports[-1]:
                ports.append([])
            elif word == "LAYER":
                values = [int(value) for value in words[index + 2:index + 12] if value.lstrip("-").isdigit()]
                ports[-1].append(("rect", words[index + 1], values[:4]))
            elif word == "POLYGON":
                sys.exit(f"check_gds_macros: {path} has a polygon on pin {pin}, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                ports[-1].append(("place", x, y, words[index + 5]))
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                sys.exit(f"check_gds_macros: pin {pin} in {path} has a port with {len(places)} placements")
            _, origin_x, origin_y, orientation = places[0]
            turn = ORIENTATIONS[orientation]
            for item in port:
                if item[0] != "rect":
                    continue
                _, layer, (x0, y0, x1, y1) = item
                corners = [turn(x0, y0), turn(x1, y1)]
                placed = [round((origin_x + x) * scale) for x, _ in corners], [round((origin_y + y) * scale) for _, y in corners]
                shapes[(pin, layer, box(placed[0][0], placed[1][0], placed[0][1], placed[1][1]))] += 1
    if not shapes:
        sys.exit(f"check_gds_macros: {path} has no pin shapes")
    return shapes


def gds_pins(layout, top):
    """Return the top cell's pin boxes as (layer, box) and its labels as (layer, text, x, y)"""
    boxes = Counter()
    labels = []
    scale = round(layout.dbu * 1000, 6)
    for name, number in METALS.items():
        for datatype in (PIN_DATATYPE, LABEL_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text() and datatype == LABEL_DATATYPE:
                    position = shape.text_pos
                    labels.append((name, shape.text_string, round(position.x * scale), round(position.y * scale)))
                elif shape.is_box() and datatype == PIN_DATATYPE:
                    edge = shape.box
                    boxes[(name, box(*(round(value * scale) for value in (edge.left, edge.bottom, edge.right,
                                                                           edge.top))))] += 1
                elif datatype == PIN_DATATYPE and not shape.is_text():
                    boxes[(name, "other shape")] += 1
    return boxes, labels


def pin_lines(lef, layout_def, boxes, labels):
    """Compare the abstract's pins with the DEF and the GDS, and return report lines and faults"""
    faults = []
    pins = sorted({pin for pin, _, _ in lef})
    lines = [f"pins: {len(pins)} in the abstract with {sum(lef.values())} shapes, DEF {sum(layout_def.values())} shapes, "
             f"GDS {sum(boxes.values())} pin shapes and {len(labels)} labels"]
    for pin in ("vccd1", "vssd1"):
        layers = Counter(layer for name, layer, _ in lef.elements() if name == pin)
        lines.append(f"supply pin {pin}: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
                     if layers else f"supply pin {pin}: none")

    # Match the shapes
    lef_boxes = Counter((layer, edges) for _, layer, edges in lef.elements())
    for extra, where, missing in ((lef - layout_def, "the abstract", "the DEF"), (layout_def - lef, "the DEF", "the abstract"),
                                  (lef_boxes - boxes, "the abstract", "the GDS"), (boxes - lef_boxes, "the GDS", "the abstract")):
        if extra:
            example = sorted(extra)[0]
            faults.append(f"{sum(extra.values())} pin shapes of {where} are not in {missing}, such as "
                          + " ".join(str(part) for part in example))

    # Match the labels
    named = {}
    for pin, layer, edges in lef:
        named.setdefault(pin, []).append((layer, edges))
    labelled = set()
    for layer, text, x, y in labels:
        inside = [edges for shape_layer, edges in named.get(text, [])
                  if shape_layer == layer and edges[0] <= x <= edges[2] and edges[1] <= y <= edges[3]]
        if not inside:
            faults.append(f"GDS label {text} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) lies on no shape "
                          "of that pin in the abstract")
        else:
            labelled.add(text)
    unlabelled = [pin for pin in pins if pin not in labelled]
    if unlabelled:
        faults.append(f"{len(unlabelled)} pins of the abstract have no label in the GDS, such as {unlabelled[0]}")
    lines.append(f"pins labelled in the GDS: {len(labelled)} of {len(pins)}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Check that the GDS holds the SRAM layout and the pins of the abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="SRAM cell name")
    parser.add_argument("--reference", required=True, help="the kit's GDS of the SRAM")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", required=True, dest="layout_def", help="the block's final DEF")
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

    # Compare the pins of the abstract, the DEF and the GDS
    print(f"check_gds_macros: reading the pins of {args.lef} and {args.layout_def}")
    boxes, labels = gds_pins(layout, top)
    pin_report, faults = pin_lines(lef_pins(args.lef), def_pins(args.layout_def), boxes, labels)
    lines += pin_report
    lines += [f"pin fault: {fault}" for fault in faults]
    if faults and verdict == "pass":
        verdict = f"fail, {len(faults)} pin faults"
    lines.append(f"verdict: {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"check_gds_macros: {line}")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
