"""Layout picture from the GDS.

Usage: layout_picture.py GDS DEF PNG [WIDTH HEIGHT] --lef MACRO.lef ...

Draws the signal layers M2 to M7 as a grey ground, the M8 straps in light blue
and the M9 straps in light red, the macros in amber, the TSV keep-out hatched in black and
the pins in green, widened so that the pin edges show at the picture's scale.
The keep-out and the macro places come from the DEF, and the macro sizes from
their LEF files, because the kit's macro GDS cells are empty.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL_LAYERS = (20, 30, 40, 50, 60, 70)
PIN_LAYERS = ((40, 251), (50, 251))
PIN_MARK_UM = (1.0, 2.5)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(def_path, sizes):
    units = None
    keepout = None
    macros = []
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                keepout = db.DBox(*(int(value) / units for value in match.groups()))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and units and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append(db.DBox(x, y, x + width, y + height))
    return keepout, macros


def style(view, source, colour, pattern, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    node.transparent = colour in (0x9db4f0, 0xf0a0a0)
    node.source = source
    node.fill_color = colour
    node.frame_color = frame if frame is not None else colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("width", nargs="?", type=int, default=1600)
    parser.add_argument("height", nargs="?", type=int, default=1000)
    parser.add_argument("--lef", nargs="+", default=[])
    args = parser.parse_args()

    # Read the layout and find the keep-out
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    keepout, macro_boxes = read_def(args.def_path, macro_sizes(args.lef))
    if keepout is None:
        print(f"layout_picture: FAIL no placement blockage in {args.def_path}", file=sys.stderr)
        return 1

    # Add marker layers for the macros, the keep-out and the pins
    macro_layer = layout.layer(1000, 0)
    keepout_layer = layout.layer(1001, 0)
    pin_layer = layout.layer(1002, 0)
    for box in macro_boxes:
        top.shapes(macro_layer).insert(box)
    macros = len(macro_boxes)
    top.shapes(keepout_layer).insert(keepout)
    pins = 0
    across, deep = PIN_MARK_UM
    for number, datatype in PIN_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            if min(centre.x - die.left, die.right - centre.x) < min(centre.y - die.bottom, die.top - centre.y):
                inner = die.left + deep if centre.x - die.left < die.right - centre.x else die.right - deep
                box = db.DBox(min(centre.x, inner), centre.y - across / 2, max(centre.x, inner), centre.y + across / 2)
            else:
                inner = die.bottom + deep if centre.y - die.bottom < die.top - centre.y else die.top - deep
                box = db.DBox(centre.x - across / 2, min(centre.y, inner), centre.x + across / 2, max(centre.y, inner))
            top.shapes(pin_layer).insert(box)
            pins += 1
    if macros == 0 or pins == 0:
        print(f"layout_picture: FAIL found {macros} macros and {pins} pins", file=sys.stderr)
        return 1

    # Draw the layers back to front
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number in SIGNAL_LAYERS:
        style(view, f"{number}/0@1", 0xd4d4d4, 0)
    style(view, "80/0@1", 0x9db4f0, 0, 0x9db4f0, 0)
    style(view, "90/0@1", 0xf0a0a0, 0, 0xf0a0a0, 0)
    style(view, "1000/0@1", 0xf0b020, 0, 0x805000, 2)
    style(view, "1001/0@1", 0x000000, 6, 0x000000, 2)
    style(view, "1002/0@1", 0x109010, 0)
    view.zoom_box(die.enlarged(2.0, 2.0))
    view.save_image(args.png, args.width, args.height)
    print(f"layout_picture: {top.name} {die.width():.3f} x {die.height():.3f} um, {macros} macros, {pins} pins, "
          f"keep-out {keepout.left:.3f} {keepout.bottom:.3f} {keepout.right:.3f} {keepout.top:.3f} um, wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
