#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_report  # noqa: E402

# Layers of the picture
DIE = (1, 0)
MACRO = (2, 0)
CELL = (3, 0)
FREE = (4, 0)
USED = (5, 0)
COLOURS = {DIE: 0xffffff, MACRO: 0x5070c0, CELL: 0x505050, FREE: 0x20e020, USED: 0xff3030}


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare groups on a layout.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, default=(160.326, 128.250))
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", type=float, default=1.2, help="um drawn around each spare")
    arguments = parser.parse_args()

    components, nets = spare_report.read_def(arguments.def_file)
    rows = spare_report.census(components, nets)
    if not rows:
        print(f"spare picture: no spares in {arguments.def_file}")
        return 1
    spares = {row["name"]: row for row in rows}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {key: layout.layer(*key) for key in COLOURS}
    top.shapes(layers[DIE]).insert(db.DBox(0, 0, *arguments.die))

    macro_size = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
    mark = arguments.mark
    for name, (master, x, y) in components.items():
        if master in macro_size:
            width, height = macro_size[master]
            top.shapes(layers[MACRO]).insert(db.DBox(x, y, x + width, y + height))
        elif name in spares:
            layer = FREE if spares[name]["free"] else USED
            top.shapes(layers[layer]).insert(db.DBox(x - mark, y - mark, x + mark, y + 0.27 + mark))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(layers[CELL]).insert(db.DBox(x, y, x + 0.2, y + 0.27))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    for key, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{key[0]}/{key[1]}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if key in (FREE, USED, MACRO) else 1
        if key == DIE:
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-2, -2, arguments.die[0] + 2, arguments.die[1] + 2))
    height = int(arguments.width * (arguments.die[1] + 4) / (arguments.die[0] + 4))
    view.save_image(arguments.png, arguments.width, height)
    used = sum(not row["free"] for row in rows)
    print(f"spare picture: {arguments.png}, {len(rows)} spares, {used} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
