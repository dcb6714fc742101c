#!/usr/bin/env python3
# =============================================================================
# eco_picture.py    Placement picture of an ECO's new cells
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell kinds and their colours, first match wins
KINDS = [
    ("new registers and clock gate", r"^u_config_registers\.(grant_counter|select\\\[13\\\])", 0xE0301E),
    ("read data and error patch", r"^eco1_patch_", 0x1E64E0),
    ("clock buffers", r"^eco1_clock_buffer_", 0xB01EE0),
    ("copied cone gates", r"^eco1_", 0xF0A020),
]
REPAIR_COLOUR = 0x20B040
RELEASE_COLOUR = 0x808080


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path).read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"eco_picture: no COMPONENTS section in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    for entry in text[start:end].split(";"):
        match = pattern.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            yield name, master, int(x) / units, int(y) / units, orient


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="DEF of the release, for the repair buffers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=8.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    released = {name for name, *_ in components(args.start)}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {}
    counts = {}
    box = None
    for name, master, x, y, orient in components(args.def_file):
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = db.DBox(x, y, x + width, y + height)
        kind, colour = "release cells", RELEASE_COLOUR
        if name not in released:
            kind, colour = "repair buffers", REPAIR_COLOUR
            for label, regex, shade in KINDS:
                if re.search(regex, name):
                    kind, colour = label, shade
                    break
        if kind not in layers:
            layers[kind] = (layout.layer(len(layers) + 1, 0), colour)
        top.shapes(layers[kind][0]).insert(shape)
        counts[kind] = counts.get(kind, 0) + 1
        if kind != "release cells":
            box = shape if box is None else box + shape
    if box is None:
        sys.exit("eco_picture: no new cell in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    layout_file = args.out + ".oas"
    layout.write(layout_file)
    view.load_layout(layout_file, True)
    view.max_hier()
    colours = {layout.get_info(layer).layer: (kind, colour) for kind, (layer, colour) in layers.items()}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        kind, colour = colours[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "release cells" else 0
        properties.name = kind
        view.set_layer_properties(node, properties)
        node.next()
    view.zoom_box(box.enlarged(args.margin, args.margin))
    view.save_image(args.out, 1200, 900)
    os.remove(layout_file)
    for kind in sorted(counts):
        print(f"eco_picture: {counts[kind]:6d} {kind}")
    print(f"eco_picture: {args.out}, {box.width():.1f} x {box.height():.1f} um of new cells around "
          f"({box.center().x:.1f}, {box.center().y:.1f})")


if __name__ == "__main__":
    main()
