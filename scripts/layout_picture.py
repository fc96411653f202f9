"""Layout picture"""

import pya

FILL_DATATYPE = 28
WIDE = 2400
SMALL = 800


def main(gds, image, small):
    view = pya.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()

    # Hide metal fill
    for layer in view.each_layer():
        if layer.source_datatype == FILL_DATATYPE:
            layer.visible = False

    # Save a wide and a small picture
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().bbox()
    ratio = box.height() / box.width()
    for path, width in ((image, WIDE), (small, SMALL)):
        view.save_image(path, width, max(1, round(width * ratio)))
        print(f"layout_picture: wrote {path}", flush=True)


# gds, image and small come from klayout's -rd options
main(gds, image, small)  # noqa: F821
