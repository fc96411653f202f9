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


def used_groups(path):
    """Return the groups that give spares to a change, from its table"""
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(words) > 2 and words[1].startswith("spare_"):
                names.add(re.match(r"(spare_[a-z]+\d*_\d+)_", words[1]).group(1))
    if not names:
        raise SystemExit(f"spare_picture: no used spare in {path}")
    return names


def main(gds, def_file, image, used_table=None):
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
    # Groups that give spares to a change are green, the others red.
    used = used_groups(used_table) if used_table else set()
    half = MARK_UM / 2
    for name, (x, y) in centres.items():
        index = layout.layer(253 if name in used else 252, 0)
        top.shapes(index).insert(pya.DBox(x - half, y - half, x + half, y + half))
    for source, color in (("252/0@1", 0xff2020), ("253/0@1", 0x20c020)):
        properties = pya.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    if used:
        print(f"spare_picture: {len(used)} groups give spares to the change", flush=True)

    # Save the picture
    view.zoom_fit()
    box = top.bbox()
    view.save_image(image, WIDTH, max(1, round(WIDTH * box.height() / box.width())))
    print(f"spare_picture: wrote {image}", flush=True)


# gds, def_file, image and the optional used come from klayout's -rd options
main(gds, def_file, image, globals().get("used"))  # noqa: F821
