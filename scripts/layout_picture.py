#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom first, as GDS layer/datatype with a colour.
SHOWN = [
    ("M4", 40, 0, 0x3070ff),
    ("M5", 50, 0, 0x30c060),
    ("M6", 60, 0, 0xe0a020),
    ("M7", 70, 0, 0xd04040),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds_file, False)
    view.clear_layers()
    for name, layer, datatype, colour in SHOWN:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox().enlarged(2.0, 2.0)
    view.zoom_box(box)

    height = int(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)
    print(f"{args.png_file}: {args.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
