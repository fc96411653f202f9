"""Layout picture with the spare cell groups"""

import re
from collections import defaultdict

import pya

FILL_DATATYPE = 28
WIDTH = 2400
MARK_UM = 40.0
COMPONENT = re.compile(r"^\s*- (spare_\S+?)_(tie|[a-z0-9]+_\d+_\d+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def groups(path):
    """Return the centre of each spare group in a DEF, in microns"""
    places = defaultdict(list)
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1)].append((int(match.group(4)) / units, int(match.group(5)) / units))
    return {name: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
            for name, cells in places.items()}


def main(gds, def_file, image):
    centres = groups(def_file)
    if not centres:
        raise SystemExit("spare_picture: no spare cell in the DEF")
    print(f"spare_picture: {len(centres)} spare groups", flush=True)

    view = pya.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Hide metal fill
    for layer in view.each_layer():
        if layer.source_datatype == FILL_DATATYPE:
            layer.visible = False

    # Mark each group with a square large enough to see
    half = MARK_UM / 2
    index = layout.layer(252, 0)
    for x, y in centres.values():
        top.shapes(index).insert(pya.DBox(x - half, y - half, x + half, y + half))
    properties = pya.LayerPropertiesNode()
    properties.source = "252/0@1"
    properties.fill_color = 0xff2020
    properties.frame_color = 0xff2020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

    # Save the picture
    view.zoom_fit()
    box = top.bbox()
    view.save_image(image, WIDTH, max(1, round(WIDTH * box.height() / box.width())))
    print(f"spare_picture: wrote {image}", flush=True)


# gds, def_file and image come from klayout's -rd options
main(gds, def_file, image)  # noqa: F821
