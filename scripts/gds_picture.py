#!/usr/bin/env python3
"""A picture of one box of a GDS, with chosen layers in fixed colours.

Usage: gds_picture.py GDS TOPCELL X1 Y1 X2 Y2 OUT.png [LAYER/DATATYPE:COLOUR ...]
Box in um. Without layers: NWell (31/0), Metal2 (10/0), Metal4 (50/0) and Metal5 (67/0). Runs with a
Python that has the klayout module; the picture is drawn off screen.
"""
import sys

import klayout.db as db
import klayout.lay as lay

DEFAULT_LAYERS = ["31/0:#30a030", "10/0:#3050ff", "50/0:#ff8000", "67/0:#c040c0"]


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    gds, topcell, out = sys.argv[1], sys.argv[2], sys.argv[7]
    x1, y1, x2, y2 = (float(v) for v in sys.argv[3:7])
    layers = sys.argv[8:] or DEFAULT_LAYERS
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell(topcell)
    if top is None:
        sys.exit(f"gds_picture: no cell {topcell} in {gds}")
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for spec in layers:
        source, colour = spec.split(":")
        props = lay.LayerPropertiesNode()
        props.source = f"{source}@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 5
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    width = 1200
    height = max(200, int(width * (y2 - y1) / (x2 - x1)))
    view.save_image(out, width, height)
    print(f"gds_picture: {out} ({x1}, {y1}) to ({x2}, {y2}) um")


if __name__ == "__main__":
    main()
