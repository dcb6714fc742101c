#!/usr/bin/env python3
# =============================================================================
# handoff_ir.py    Power settings, IR drop reports and drop maps
# =============================================================================

import argparse
import csv
import gzip
import os
import re
import struct
import sys
import tomllib
import zlib

PIXELS_PER_UM = 4
BIN_UM = 1.0
MARGIN = 12
BAR_WIDTH = 20
NOTCH_COLOR = (255, 255, 255)
EMPTY_COLOR = (200, 200, 200)
MARK_COLOR = (0, 0, 0)

# 5 x 7 glyphs of the labels, a string of five columns a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


def fail(message):
    sys.exit(f"handoff_ir: {message}")


# -----------------------------------------------------------------------------
# Sign-off configuration
# -----------------------------------------------------------------------------

def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_configuration(path):
    """Return the configuration with its included files added."""
    with open(path, "rb") as file:
        configuration = tomllib.load(file)
    includes = configuration.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(configuration, read_configuration(include))
    return configuration


def nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        for line in file:
            found = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if found:
                return float(found.group(1))
    fail(f"{path} gives no nom_voltage")


def settings(arguments):
    configuration = read_configuration(arguments.config)
    power = configuration.get("power", {})

    corner = power.get("corner")
    if corner is None or corner.lower() != arguments.corner.lower():
        fail(f"the configuration's power corner is {corner}, the views' {arguments.corner}")
    modes = [mode["name"] for mode in configuration.get("mode", [])]
    mode = power.get("mode", modes[0] if modes else None)
    if mode != arguments.mode:
        fail(f"the configuration's power mode is {mode}, the views' {arguments.mode}")

    sources = power.get("sources", {})
    missing = [rail for rail in arguments.rails if not sources.get(rail)]
    if missing:
        fail(f"the configuration gives no feed points for {', '.join(missing)}")

    feed_points = " ".join(
        f"{rail} {{" + " ".join(f"{{{layer} {x:.3f} {y:.3f}}}" for layer, x, y in sources[rail]) + "}"
        for rail in arguments.rails)
    macro_power = " ".join(f"{master} {milliwatts / 1000:.6g}"
                           for master, milliwatts in sorted(power.get("macro_mw", {}).items()))

    with open(arguments.out, "w") as file:
        file.write(f"# Power settings of {arguments.config}, written by scripts/handoff_ir.py\n")
        file.write(f"set supply_voltage {nominal_voltage(arguments.liberty):.4g}\n")
        file.write(f"set macro_power {{{macro_power}}}\n")
        file.write(f"set feed_points {{{feed_points}}}\n")


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

def read_def_outline(path):
    """Return the DIEAREA polygon of a DEF in microns."""
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [(x / units, y / units) for x, y in zip(values[0::2], values[1::2])]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                return points
    fail(f"{path} has no DIEAREA")


def inside(points, x, y):
    """True if the point lies inside the rectilinear polygon."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and min(y1, y2) <= y < max(y1, y2) and x1 > x:
            crossings += 1
    return crossings % 2 == 1


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def color(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = [(0, 0, 160), (0, 170, 255), (40, 200, 60), (255, 220, 0), (220, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    return tuple(round(low + (high - low) * part) for low, high in zip(stops[index], stops[index + 1]))


def draw_text(pixels, x, y, text, scale=2):
    for character in text:
        for row, line in enumerate(GLYPHS[character]):
            for column, bit in enumerate(line):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[y + row * scale + dy][x + column * scale + dx] = MARK_COLOR
        x += 6 * scale


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def drop_map(outline, pins, worst, feed_points, rail, label):
    """Return the rows of RGB pixels: the map, the feed points and the scale."""
    x_min = min(x for x, _ in outline)
    y_min = min(y for _, y in outline)
    x_max = max(x for x, _ in outline)
    y_max = max(y for _, y in outline)
    columns = int((x_max - x_min) / BIN_UM + 0.999)
    rows = int((y_max - y_min) / BIN_UM + 0.999)

    # Worst drop of the pins in each bin
    bins = [[None] * columns for _ in range(rows)]
    for x, y, drop in pins:
        column = min(int((x - x_min) / BIN_UM), columns - 1)
        row = min(int((y - y_min) / BIN_UM), rows - 1)
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop

    map_width = columns * int(BIN_UM * PIXELS_PER_UM)
    map_height = rows * int(BIN_UM * PIXELS_PER_UM)
    width = MARGIN + map_width + 2 * MARGIN + BAR_WIDTH + 6 + 12 * 9 + MARGIN
    height = MARGIN + 20 + map_height + MARGIN
    pixels = [[NOTCH_COLOR] * width for _ in range(height)]
    top = MARGIN + 20

    step = int(BIN_UM * PIXELS_PER_UM)
    for row in range(rows):
        for column in range(columns):
            center = (x_min + (column + 0.5) * BIN_UM, y_min + (row + 0.5) * BIN_UM)
            if not inside(outline, *center):
                continue
            value = bins[row][column]
            shade = EMPTY_COLOR if value is None else color(value / worst if worst > 0 else 0.0)
            for dy in range(step):
                line = pixels[top + map_height - (row + 1) * step + dy]
                for dx in range(step):
                    line[MARGIN + column * step + dx] = shade

    # Feed points as crosses
    for x, y in feed_points:
        px = MARGIN + round((x - x_min) * PIXELS_PER_UM)
        py = top + map_height - round((y - y_min) * PIXELS_PER_UM)
        for offset in range(-4, 5):
            for dx, dy in ((offset, 0), (0, offset)):
                if 0 <= py + dy < height and 0 <= px + dx < width:
                    pixels[py + dy][px + dx] = MARK_COLOR

    # Scale from no drop at the bottom to the worst at the top
    bar_left = MARGIN + map_width + 2 * MARGIN
    for offset in range(map_height):
        shade = color(1.0 - offset / (map_height - 1))
        for dx in range(BAR_WIDTH):
            pixels[top + offset][bar_left + dx] = shade
    draw_text(pixels, MARGIN, MARGIN, rail)
    draw_text(pixels, bar_left + BAR_WIDTH + 6, top, label)
    draw_text(pixels, bar_left + BAR_WIDTH + 6, top + map_height - 14, "0 mV")
    return pixels


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def summary_value(text, name):
    found = re.search(rf"^{re.escape(name)}\s*:\s*([-\d.eE+]+)", text, flags=re.M)
    if not found:
        fail(f"the analysis summary has no '{name}'")
    return float(found.group(1))


def report(arguments):
    with open(arguments.summary) as file:
        summary = file.read()
    supply = summary_value(summary, "Supply voltage")
    power = summary_value(summary, "Total power")
    reported_worst = summary_value(summary, "Worstcase IR drop")

    with open(arguments.sources) as file:
        feed_points = [(float(row[0]), float(row[1])) for row in csv.reader(file) if row]
    if not feed_points:
        fail(f"{arguments.sources} lists no feed point")

    ground = supply == 0.0
    pins = []
    worst = None
    with open(arguments.voltages) as file:
        for row in csv.DictReader(file):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else supply - volts
            pins.append((x, y, drop))
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row["Instance"], row["Layer"])
    if worst is None:
        fail(f"{arguments.voltages} holds no pin")
    if abs(worst[0] - reported_worst) > 0.01 * reported_worst + 1e-6:
        fail(f"the worst drop of the pins, {worst[0] * 1000:.3f} mV, is not the analysis's "
             f"{reported_worst * 1000:.3f} mV")

    outline = read_def_outline(arguments.def_path)
    memories = read_configuration(arguments.config).get("power", {}).get("macro_mw", {})
    drop_mv = worst[0] * 1000
    nominal = nominal_voltage(arguments.liberty)
    label = f"{drop_mv:.2f} mV"
    write_png(arguments.picture, drop_map(outline, pins, worst[0], feed_points, arguments.rail, label))

    with open(arguments.report, "w") as file:
        file.write(f"IR drop of {arguments.rail}, {arguments.top}, corner {arguments.corner.upper()}, "
                   f"mode {arguments.mode}\n\n")
        file.write(f"Database      {arguments.database}\n")
        file.write(f"Feed points   {len(feed_points)}, from {arguments.config}\n\n")
        file.write("==== Summary\n")
        file.write(f"{'Supply voltage (V)':<34} {nominal:10.3f}\n")
        file.write(f"{'Total power (mW)':<34} {power * 1000:10.2f}\n")
        for master, milliwatts in sorted(memories.items()):
            file.write(f"{'Power per ' + master + ' (mW)':<34} {milliwatts:10.2f}\n")
        file.write(f"{'Worst drop (mV)':<34} {drop_mv:10.3f}\n")
        file.write(f"{'Worst drop (% of supply)':<34} {100 * worst[0] / nominal:10.2f}\n")
        file.write(f"{'Location x, y (um)':<34} {worst[1]:10.3f} {worst[2]:10.3f}\n")
        file.write(f"{'Location pin':<34} {worst[3]}/{arguments.rail} on {worst[4]}\n")
        file.write(f"{'Pins':<34} {len(pins):10d}\n")
        file.write(f"{'Picture':<34} {os.path.basename(arguments.picture)}\n\n")
        file.write("Cell power comes from the timer's default switching activity, as no workload\n"
                   "activity is read. Each memory takes the configuration's power in place of its own.\n\n")
        file.write("The picture shows the worst drop in each square micron, from blue (none) to red\n"
                   "(the worst), with the feed points as black crosses. Grey squares hold no cell pin\n"
                   "of the rail, such as the memories.\n\n")
        file.write("==== Analysis\n")
        file.write(summary.strip() + "\n")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    settings_parser = commands.add_parser("settings", help="power settings for the layout tool")
    settings_parser.add_argument("--config", required=True, help="sign-off configuration")
    settings_parser.add_argument("--corner", required=True)
    settings_parser.add_argument("--mode", required=True)
    settings_parser.add_argument("--rails", nargs="+", required=True)
    settings_parser.add_argument("--liberty", required=True, help="a cell library of the corner")
    settings_parser.add_argument("--out", required=True)

    report_parser = commands.add_parser("report", help="IR drop report and drop map of one rail")
    report_parser.add_argument("--rail", required=True)
    report_parser.add_argument("--top", required=True)
    report_parser.add_argument("--corner", required=True)
    report_parser.add_argument("--mode", required=True)
    report_parser.add_argument("--config", required=True)
    report_parser.add_argument("--database", required=True)
    report_parser.add_argument("--def", dest="def_path", required=True, help="DEF of the outline")
    report_parser.add_argument("--summary", required=True, help="the analysis's printed summary")
    report_parser.add_argument("--voltages", required=True, help="the analysis's voltage file")
    report_parser.add_argument("--sources", required=True, help="the analysis's source file")
    report_parser.add_argument("--liberty", required=True, help="a cell library of the corner")
    report_parser.add_argument("--report", required=True)
    report_parser.add_argument("--picture", required=True)

    arguments = parser.parse_args()
    if arguments.command == "settings":
        settings(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
