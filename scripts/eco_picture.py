#!/usr/bin/env python3
"""Picture of a changed layout: the die, the macros, the released cells and the cells that a change added."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def components(path):
    """Instances of a DEF with master and lower-left corner in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        found[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--pixels", type=int, default=900)
    arguments = parser.parse_args()

    die, start = components(arguments.start)
    _, final = components(arguments.final)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    released = layout.layer(3, 0)
    added = layout.layer(4, 0)

    top.shapes(outline).insert(db.DBox(*die))
    for name, (master, x, y, orient) in final.items():
        if master.startswith("RM_IHPSG13"):
            width, height = (784.48, 191.34) if "512x64" in master else (416.64, 191.34)
            if "90" in orient or "270" in orient:
                width, height = height, width
            top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
        elif master.startswith("sg13g2_fill"):
            continue
        elif name not in start:
            # Added cells are drawn as 12 um squares, so that each one shows at this scale
            top.shapes(added).insert(db.DBox(x - 6, y - 6, x + 6, y + 6))
        else:
            top.shapes(released).insert(db.DBox(x, y, x + 2, y + 3.78))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for layer, colour in ((outline, 0xffffff), (released, 0xb4b4b4), (macros, 0x6688bb), (added, 0xdd2222)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = arguments.pixels
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, width, height)
    count = sum(1 for name, item in final.items() if name not in start and not item[0].startswith("sg13g2_fill"))
    print(f"{count} added cells drawn in {arguments.out}")


if __name__ == "__main__":
    main()
