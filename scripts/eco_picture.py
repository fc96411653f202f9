"""ECO layout picture"""

import re

import pya

FILL_DATATYPE = 28
WIDTH = 2400
MARK_UM = 12.0
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_")


def components(path):
    """Return the place of every logic cell in a DEF, in microns"""
    places = {}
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
                if match and not PHYSICAL.match(match.group(2)):
                    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main(gds, new_def, old_def, image):
    new = components(new_def)
    old = components(old_def)
    added = [place for name, place in new.items() if name not in old]
    removed = [place for name, place in old.items() if name not in new]
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed", flush=True)

    view = pya.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Hide metal fill
    for layer in view.each_layer():
        if layer.source_datatype == FILL_DATATYPE:
            layer.visible = False

    # Mark added and removed cells with squares large enough to see
    half = MARK_UM / 2
    for places, layer_number, color in ((removed, 250, 0x2060ff), (added, 251, 0xff2020)):
        index = layout.layer(layer_number, 0)
        for x, y in places:
            top.shapes(index).insert(pya.DBox(x - half, y - half, x + half, y + half))
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer_number}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # Save the picture
    view.zoom_fit()
    box = top.bbox()
    view.save_image(image, WIDTH, max(1, round(WIDTH * box.height() / box.width())))
    print(f"eco_picture: wrote {image}", flush=True)


# gds, new_def, old_def and image come from klayout's -rd options
main(gds, new_def, old_def, image)  # noqa: F821
