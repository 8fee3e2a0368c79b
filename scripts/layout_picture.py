#!/usr/bin/env python3
"""Picture of a GDS with the kit's colours, cells and routing layers only."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Routing metals and the macros' outline layer of the kit's layer map; the
# wells, implants and cell boundaries would cover the whole die
SHOWN = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: layout_picture.py GDS PNG")
        sys.exit(1)
    gds_file, png_file = sys.argv[1:]
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    view = lay.LayoutView()
    view.load_layout(gds_file)
    view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
    view.max_hier()
    for layer in view.each_layer():
        source = layer.source_layer, layer.source_datatype
        layer.visible = source in SHOWN
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    width = 560
    height = round(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"Wrote {png_file}: {width} x {height}")


if __name__ == "__main__":
    main()
