#!/usr/bin/env python3
# =============================================================================
# spare_map.py    Picture of the spare cells and an ECO's wires
# =============================================================================

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

RELEASE_COLOUR = 0xB0B0B0
MEMORY_COLOUR = 0x606060
SPARE_COLOUR = 0x20A040
USED_COLOUR = 0xE0301E
WIRE_COLOUR = 0x1E50E0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"END {name}", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"spare_map: no {name} section")
    return text[start.end():end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="CSV of an ECO's gates, whose column spare names the spares it took")
    parser.add_argument("--nets", default="", help="regular expression of the nets whose wires are drawn")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    used = set()
    if arguments.used:
        with open(arguments.used, newline="") as stream:
            used = {row["spare"] for row in csv.DictReader(stream)}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {}

    def shapes(kind):
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[kind])

    counts = {}
    components = section(text, "COMPONENTS")
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", components, re.S):
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place or master not in sizes:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        if name in used:
            kind = "spares used"
        elif name.startswith("spare_"):
            kind = "spares"
        elif width > 5:
            kind = "memories"
        else:
            kind = "release cells"
        shapes(kind).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] = counts.get(kind, 0) + 1

    if arguments.nets:
        pattern = re.compile(arguments.nets)
        nets = section(text, "NETS")
        for name, body in re.findall(r"-\s+(\S+)(.*?);", nets, re.S):
            if not pattern.search(name.replace("\\", "")):
                continue
            counts["wires"] = counts.get("wires", 0) + 1
            for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:[A-Za-z]\w*\s*)?)+)", body):
                points = []
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                if len(points) > 1:
                    shapes("wires").insert(db.DPath([db.DPoint(*point) for point in points], 0.4))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    colours = {"release cells": RELEASE_COLOUR, "memories": MEMORY_COLOUR, "spares": SPARE_COLOUR,
               "spares used": USED_COLOUR, "wires": WIRE_COLOUR}
    for kind, layer in sorted(layers.items(), key=lambda item: list(colours).index(item[0])):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind in ("release cells", "memories") else 0
        properties.width = 2 if kind == "wires" else 1
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.out, 1200, 760)

    for kind in colours:
        if kind in counts:
            print(f"spare_map: {counts[kind]:6d} {kind}")
    print(f"spare_map: {arguments.out}")


if __name__ == "__main__":
    main()
