#!/usr/bin/env python3
# =============================================================================
# density_map.py    Placement density and routing overflow picture
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Density bands, upper limit and colour
BANDS = [
    (0.40, "below 40 %", 0xEFF3FF),
    (0.55, "40 - 55 %", 0xBDD7E7),
    (0.70, "55 - 70 %", 0x6BAED6),
    (0.85, "70 - 85 %", 0x3182BD),
    (None, "85 % and over", 0x08306B),
]
MEMORY_COLOUR = 0x707070
HALO_COLOUR = 0xD0D0D0
OVERFLOW_COLOUR = 0xE0101E
DIE_COLOUR = 0x000000
TEXT_COLOUR = 0x000000
PARTIAL_COLOUR = 0x909090

NOT_CELLS = ("FILLER", "DECAP")


def fail(message):
    sys.exit(f"density_map: {message}")


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        table, name = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                table, name = (macros if words[0] == "MACRO" else sites), words[1]
                table[name] = [0.0, 0.0, ""]
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                table[name][:2] = float(words[1]), float(words[3])
            elif name and words[0] == "CLASS" and len(words) >= 2 and not table[name][2]:
                table[name][2] = words[1]
    macros = {name: tuple(entry) for name, entry in macros.items() if entry[0] > 0}
    sites = {name: tuple(entry) for name, entry in sites.items() if entry[0] > 0}
    if not macros:
        fail(f"no MACRO with a SIZE in {', '.join(paths)}")
    return macros, sites


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"END {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no {name} section in {path}")
    return text[start.end():end]


def read_def(path, macros, sites):
    text = open(path).read()
    if not text.strip():
        fail(f"{path} is empty")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    units = int(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)

    corners = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        outline = db.Polygon(db.Box(corners[0], corners[1]))
    elif len(corners) > 2:
        outline = db.Polygon(corners)
    else:
        fail(f"DIEAREA of {path} has {len(corners)} points")

    rows = []
    row_pattern = r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;"
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(row_pattern, text, re.M):
        if site not in sites:
            fail(f"site {site} of the rows is in no LEF")
        width = round(sites[site][0] * units)
        height = round(sites[site][1] * units)
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        span_x = (count_x - 1) * int(step_x or 0) + width
        span_y = (count_y - 1) * int(step_y or 0) + height
        rows.append(db.Box(int(x), int(y), int(x) + span_x, int(y) + span_y))
    if not rows:
        fail(f"no ROW in {path}")

    cells, memories, missing, unplaced, skipped = [], [], set(), [], 0
    place_pattern = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS", path), re.S):
        if master.startswith(NOT_CELLS):
            skipped += 1
            continue
        if master not in macros:
            missing.add(master)
            continue
        place = place_pattern.search(rest)
        if not place:
            unplaced.append(name)
            continue
        width, height, kind = macros[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if kind == "BLOCK":
            memories.append(box)
        else:
            cells.append(box)
    if missing:
        fail(f"{len(missing)} masters of {path} are in no LEF, for example {', '.join(sorted(missing)[:5])}")
    if unplaced:
        fail(f"{len(unplaced)} components of {path} are not placed, for example {unplaced[0]}")
    if not cells:
        fail(f"no placed standard cell in {path}")
    return {
        "design": design.group(1) if design else "design",
        "units": units,
        "outline": outline,
        "rows": rows,
        "cells": cells,
        "memories": memories,
        "skipped": skipped,
    }


def read_congestion(path):
    pattern = {
        "type": re.compile(r"^violation type:\s*(\w+) congestion$"),
        "srcs": re.compile(r"^srcs:"),
        "comment": re.compile(r"^comment:\s*capacity:(-?\d+)\s+usage:(-?\d+)\s+congestion:(-?\d+)$"),
        "bbox": re.compile(r"^bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer \S+$"),
    }
    edges, direction, box = [], None, None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        kind = next((kind for kind, regex in pattern.items() if regex.match(line)), None)
        if kind is None:
            fail(f"{path}:{number}: line not understood: {line}")
        if kind == "type":
            if direction is not None and box is None:
                fail(f"{path}:{number}: the violation above has no bbox")
            direction, box = pattern["type"].match(line).group(1), None
        elif direction is None:
            fail(f"{path}:{number}: {kind} line before any violation type")
        elif kind == "bbox":
            if box is not None:
                fail(f"{path}:{number}: second bbox in one violation")
            box = db.DBox(*[float(value) for value in pattern["bbox"].match(line).groups()])
            edges.append((direction, box))
    if direction is not None and box is None:
        fail(f"{path}: last violation has no bbox")
    return edges


def label(text, x, y, height, dbu):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height / generator.dheight())
    return region.moved(round(x / dbu), round(y / dbu))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="congestion report of the global router")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", help="first line of the legend (default: design and DEF)")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--halo", type=float, default=1.08, help="memory halo in um")
    parser.add_argument("--min-free", type=float, default=0.25,
                        help="bins with less free row area than this fraction of a bin are drawn but not rated")
    parser.add_argument("--min-box", type=float, default=1.5, help="smallest side of a drawn overflow box in um")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    macros, sites = read_lefs(arguments.lef)
    placement = read_def(arguments.def_path, macros, sites)
    edges = read_congestion(arguments.congestion) if arguments.congestion else []
    units = placement["units"]
    dbu = 1.0 / units
    if not placement["memories"]:
        fail(f"no memory (CLASS BLOCK) in {arguments.def_path}, so there is no memory band")

    # Free row area
    outline = db.Region(placement["outline"])
    halo = round(arguments.halo * units)
    blocked = db.Region()
    for box in placement["memories"]:
        blocked.insert(box.enlarged(halo, halo))
    blocked.merge()
    # The floorplan already cuts the rows at the halos. They are taken out again
    # so that a DEF with uncut rows gives the same densities.
    free = (db.Region(placement["rows"]) & outline) - blocked
    free.merge()
    band_top = max(box.top for box in placement["memories"])

    # Bin grid
    step = round(arguments.bin * units)
    frame = outline.bbox()
    columns = -(-frame.width() // step)
    lines = -(-frame.height() // step)
    bin_area = step * step
    bins = {}
    for column in range(columns):
        for line in range(lines):
            box = db.Box(frame.left + column * step, frame.bottom + line * step,
                         min(frame.left + (column + 1) * step, frame.right),
                         min(frame.bottom + (line + 1) * step, frame.top))
            area = (free & db.Region(box)).area()
            if area > 0:
                bins[column, line] = {"box": box, "free": area, "cells": 0}

    # Cell area by bin and by band
    band_cells = above_cells = 0
    for cell in placement["cells"]:
        below = max(0, min(cell.top, band_top) - cell.bottom) * cell.width()
        band_cells += below
        above_cells += cell.area() - below
        for column in range((cell.left - frame.left) // step, (cell.right - 1 - frame.left) // step + 1):
            for line in range((cell.bottom - frame.bottom) // step, (cell.top - 1 - frame.bottom) // step + 1):
                entry = bins.get((column, line))
                if entry is None:
                    continue
                overlap = entry["box"] & cell
                if not overlap.empty():
                    entry["cells"] += overlap.area()
    band_free = (free & db.Region(db.Box(frame.left, frame.bottom, frame.right, band_top))).area()
    above_free = free.area() - band_free

    # A bin cut by the die edge or a halo holds a sliver of row, where a few cells
    # read as a full bin. Such bins are drawn but left out of the counts.
    for entry in bins.values():
        entry["density"] = entry["cells"] / entry["free"]
        entry["rated"] = entry["free"] >= arguments.min_free * bin_area
    rated = [entry for entry in bins.values() if entry["rated"]]
    over_70 = sum(1 for entry in rated if entry["density"] >= 0.70)
    over_85 = sum(1 for entry in rated if entry["density"] >= 0.85)
    if not rated:
        fail(f"no bin of {arguments.bin:g} um has {arguments.min_free:.0%} free rows")
    peak = max(rated, key=lambda entry: entry["density"])
    directions = {}
    for direction, _ in edges:
        directions[direction] = directions.get(direction, 0) + 1

    # Picture layers
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("density")
    layers = {}

    def shapes(kind):
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[kind])

    for entry in bins.values():
        band = "partial bins"
        if entry["rated"]:
            band = next(name for limit, name, _ in BANDS if limit is None or entry["density"] < limit)
        shapes(band).insert((db.Region(entry["box"]) & outline) - blocked)
    shapes("halo").insert(blocked - db.Region(placement["memories"]))
    for box in placement["memories"]:
        shapes("memory").insert(box)
    shapes("die").insert(placement["outline"])
    smallest = arguments.min_box
    for _, box in edges:
        grow_x = max(0.0, (smallest - box.width()) / 2)
        grow_y = max(0.0, (smallest - box.height()) / 2)
        shapes("overflow").insert(box.enlarged(grow_x, grow_y).to_itype(dbu))

    # Title and legend
    size = frame.width() * dbu * 0.0145
    title = arguments.title or f"{placement['design']}  {arguments.def_path.split('/')[-1]}"
    shapes("text").insert(label(title, frame.left * dbu, frame.top * dbu + 1.2 * size, 1.3 * size, dbu))

    def column(left, entries):
        y, right = frame.bottom * dbu - 3 * size, left
        for text, swatch in entries:
            x = left
            if swatch:
                shapes(swatch).insert(db.DBox(x, y - 0.15 * size, x + 2.2 * size, y + 1.05 * size).to_itype(dbu))
                x += 2.8 * size
            if text:
                words = label(text, x, y, size, dbu)
                shapes("text").insert(words)
                right = max(right, words.bbox().right * dbu)
            y -= 1.8 * size
        return right + 4 * size

    peak_box = peak["box"].to_dtype(dbu)
    counts = ", ".join(f"{count} {direction[0]}" for direction, count in sorted(directions.items())) or "none"
    left = column(frame.left * dbu, [
        (f"Cell density, {arguments.bin:g} um bins", None),
        ("(cell area / free row area)", None),
        ("Taps in, FILLER and DECAP out", None),
        ("", None),
        (f"70 % and over: {over_70} bins", None),
        (f"85 % and over: {over_85} bins", None),
        (f"Highest: {peak['density']:.0%} at x {peak_box.left:g}, y {peak_box.bottom:g}", None),
    ])
    left = column(left, [(name, name) for _, name, _ in BANDS]
                  + [(f"partial (< {arguments.min_free:.0%} rows)", "partial bins")])
    column(left, [("memory", "memory"), (f"{arguments.halo:g} um halo", "halo")]
           + ([(f"overflow ({counts})", "overflow")] if arguments.congestion else []))

    # Drawing
    styles = {name: (colour, 0xA0A0A0, 0) for _, name, colour in BANDS}
    styles.update({
        "partial bins": (PARTIAL_COLOUR, 0xA0A0A0, 3),
        "halo": (HALO_COLOUR, HALO_COLOUR, 0),
        "memory": (MEMORY_COLOUR, 0x303030, 5),
        "die": (DIE_COLOUR, DIE_COLOUR, 1),
        "overflow": (OVERFLOW_COLOUR, 0x800000, 0),
        "text": (TEXT_COLOUR, TEXT_COLOUR, 0),
    })
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for kind in styles:
        if kind not in layers:
            continue
        fill, border, pattern = styles[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = border
        properties.dither_pattern = pattern
        properties.width = 2 if kind in ("die", "overflow") else 1
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = top.bbox().enlarged(round(2 * size * units), round(2 * size * units))
    height = round(arguments.width * extent.height() / extent.width())
    view.zoom_box(extent.to_dtype(dbu))
    view.save_image(arguments.out, arguments.width, height)

    # Summary
    def percent(cells, area):
        return f"{cells / area:.1%}" if area else "no rows"

    print(f"density_map: {arguments.def_path}")
    print(f"density_map: {len(placement['cells'])} cells counted (taps included), "
          f"{placement['skipped']} FILLER and DECAP left out, {len(placement['memories'])} memories")
    print(f"density_map: {len(rated)} bins of {arguments.bin:g} um rated, "
          f"{len(bins) - len(rated)} partial bins under {arguments.min_free:.0%} free rows left out")
    print(f"density_map: bins at 70 % and over: {over_70}, at 85 % and over: {over_85}")
    print(f"density_map: highest bin {peak['density']:.1%} at ({peak_box.left:.1f}, {peak_box.bottom:.1f}) - "
          f"({peak_box.right:.1f}, {peak_box.top:.1f})")
    total_cells, total_free = above_cells + band_cells, above_free + band_free
    print(f"density_map: mean over all rows: {percent(total_cells, total_free)} "
          f"({total_cells * dbu * dbu:.0f} um2 of cells in {total_free * dbu * dbu:.0f} um2 of free rows)")
    print(f"density_map: mean above the memory band (y > {band_top * dbu:.2f}): {percent(above_cells, above_free)}")
    print(f"density_map: mean in the memory band: {percent(band_cells, band_free)}")
    if arguments.congestion:
        counts = ", ".join(f"{direction} {count}" for direction, count in sorted(directions.items())) or "none"
        print(f"density_map: overflow edges: {counts} ({len(edges)} in all)")
    print(f"density_map: {arguments.out}")


if __name__ == "__main__":
    main()
