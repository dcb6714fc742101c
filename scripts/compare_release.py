#!/usr/bin/env python3
# =============================================================================
# compare_release.py    Abstract and Liberty pins against the previous release
# =============================================================================

import argparse
import filecmp
import os
import re
import sys
import tomllib

from check_handoff import liberty_cell, liberty_pins, listing, read_configuration, read_liberty

SUPPLY_USES = ("POWER", "GROUND")


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

def read_abstract(path, top):
    """Return the header, pins and obstructions of the macro, lengths in database units."""
    with open(path) as file:
        tokens = re.sub(r"#[^\n]*", " ", file.read()).split()
    position = 0
    units = 1000

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def length(word):
        return round(float(word) * units)

    def normalized(words):
        return tuple(str(length(word)) if re.match(r"^-?\d+(\.\d*)?$", word) else word for word in words)

    def geometry():
        nonlocal position
        shapes = []
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = " ".join(words[1:])
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [word for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                options = tuple(word for word in words[1:] if word not in numbers)
                shapes.append((layer, words[0], options, tuple(length(number) for number in numbers)))
            else:
                shapes.append((layer, words[0], normalized(words[1:]), ()))
            if layer is None:
                raise ValueError(f"a {words[0]} before any LAYER")
        position += 1
        return shapes

    macro = None
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            position += 2
        elif keyword == "END" and tokens[position + 1] == "LIBRARY":
            break
        elif keyword == "MACRO":
            name = tokens[position + 1]
            if macro is not None:
                raise ValueError(f"a second macro {name}")
            position += 2
            macro = {"name": name, "units": units, "header": {}, "pins": {}, "obstructions": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PIN":
                    pin_name = tokens[position + 1]
                    attributes = []
                    ports = []
                    position += 2
                    while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            ports.append(tuple(sorted(geometry())))
                        else:
                            attributes.append(normalized(statement()))
                    position += 2
                    if pin_name in macro["pins"]:
                        raise ValueError(f"pin {pin_name} twice")
                    macro["pins"][pin_name] = {"attributes": dict((words[0], words[1:]) for words in attributes),
                                               "ports": tuple(sorted(ports))}
                elif tokens[position] == "OBS":
                    position += 1
                    macro["obstructions"].extend(geometry())
                else:
                    words = statement()
                    macro["header"][words[0]] = normalized(words[1:])
            position += 2
        else:
            statement()
    if macro is None or macro["name"] != top:
        raise ValueError(f"no macro {top}")
    return macro


def outline(obstructions):
    """The union of the obstruction rectangles, as horizontal slabs of merged spans."""
    rectangles = [shape[3] for shape in obstructions if shape[1] == "RECT"]
    heights = sorted({y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})
    slabs = []
    for low, high in zip(heights, heights[1:]):
        spans = []
        for x1, y1, x2, y2 in sorted(rectangles):
            if y1 <= low and y2 >= high:
                if spans and x1 <= spans[-1][1]:
                    spans[-1][1] = max(spans[-1][1], x2)
                else:
                    spans.append([x1, x2])
        spans = tuple(tuple(span) for span in spans)
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1][1] = high
        elif spans:
            slabs.append([low, high, spans])
    return [(x1, low, x2, high) for low, high, spans in slabs for x1, x2 in spans]


def gaps(rectangles):
    """Rectangles of the bounding box outside the slabs, band by band."""
    if not rectangles:
        return []
    left = min(rectangle[0] for rectangle in rectangles)
    right = max(rectangle[2] for rectangle in rectangles)
    bands = {}
    for x1, y1, x2, y2 in rectangles:
        bands.setdefault((y1, y2), []).append((x1, x2))
    found = []
    for (low, high), spans in sorted(bands.items()):
        position = left
        for x1, x2 in sorted(spans) + [(right, right)]:
            if x1 > position:
                found.append((position, low, x1, high))
            position = max(position, x2)
    return found


def shape_text(shape, units):
    layer, kind, options, numbers = shape
    return " ".join([layer, *options, *(f"{number / units:.3f}" for number in numbers)])


# -----------------------------------------------------------------------------
# Comparisons
# -----------------------------------------------------------------------------

def compare_outline(macro, previous):
    units = macro["units"]
    current, before = outline(macro["obstructions"]), outline(previous["obstructions"])
    faults = []
    for keyword in sorted(set(macro["header"]) | set(previous["header"])):
        if macro["header"].get(keyword) != previous["header"].get(keyword):
            faults.append(f"{keyword} {' '.join(macro['header'].get(keyword, ('none',)))}, "
                          f"before {' '.join(previous['header'].get(keyword, ('none',)))}")
    if current != before:
        faults.append(f"L of {len(current)} rectangles, before {len(before)}")
    if not current:
        faults.append("no obstruction to give the L")
    width, height = (int(value) / units for value in (macro["header"].get("SIZE") or ("0", "BY", "0"))[0::2])
    rectangles = ", ".join(" ".join(f"{value / units:.3f}" for value in rectangle) for rectangle in current)
    notch = ", ".join(f"{(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um" for x1, y1, x2, y2 in gaps(current))
    return faults, (f"die {width:.3f} x {height:.3f} um ({', '.join(sorted(macro['header']))}), "
                    f"L of {len(current)} rectangles ({rectangles}), notch {notch or 'none'}")


def supply_names(macro):
    return {name for name, pin in macro["pins"].items() if pin["attributes"].get("USE", ("SIGNAL",))[0] in SUPPLY_USES}


def compare_pins(macro, previous, release, label, signals_only=False):
    units = macro["units"]
    names, before = set(macro["pins"]), set(previous["pins"])
    if signals_only:
        names -= supply_names(macro)
        before -= supply_names(previous)
    changed = sorted(name for name in names & before if macro["pins"][name] != previous["pins"][name])
    faults = []
    if before - names:
        faults.append(f"{len(before - names)} of {label}'s missing ({listing(before - names)})")
    if names - before:
        faults.append(f"{len(names - before)} not in {label} ({listing(names - before)})")
    if changed:
        pin, old = macro["pins"][changed[0]], previous["pins"][changed[0]]
        if pin["attributes"] != old["attributes"]:
            example = ", ".join(f"{key} {' '.join(pin['attributes'].get(key, ('none',)))}, before "
                                f"{' '.join(old['attributes'].get(key, ('none',)))}"
                                for key in sorted(set(pin["attributes"]) | set(old["attributes"]))
                                if pin["attributes"].get(key) != old["attributes"].get(key))
        else:
            shapes = [shape for port in pin["ports"] for shape in port]
            old_shapes = [shape for port in old["ports"] for shape in port]
            example = ", ".join(
                [f"{shape_text(shape, units)} in {release}" for shape in shapes if shape not in old_shapes][:2] +
                [f"{shape_text(shape, units)} in {label}" for shape in old_shapes if shape not in shapes][:2]) \
                or "ports grouped otherwise"
        first = f"{changed[0]}: {example}"
        faults.append(f"{len(changed)} of {len(names & before)} differ from {label} "
                      f"({first if len(changed) == 1 else listing(changed, 3) + '; ' + first})")
    shapes = [shape for name in names for port in macro["pins"][name]["ports"] for shape in port]
    supplies = len(supply_names(macro) & names)
    layers = ", ".join(sorted({shape[0] for shape in shapes}))
    return faults, (f"{len(names | before)} pins compared ({len(names) - supplies} signal, {supplies} supply): "
                    f"names, directions, uses and {len(shapes)} shapes on {layers or 'no layer'}")


def inside(point, shape):
    """True if the point lies on the rectangle or rectilinear polygon, edges included."""
    x, y = point
    numbers = shape[3]
    if shape[1] == "RECT":
        return numbers[0] <= x <= numbers[2] and numbers[1] <= y <= numbers[3]
    corners = list(zip(numbers[0::2], numbers[1::2]))
    crossings = 0
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
        if x1 == x2 and x < x1 and min(y1, y2) <= y < max(y1, y2):
            crossings += 1
    return crossings % 2 == 1


def compare_supplies(macro, previous, feed_points, release, label):
    """Every feed point on a shape of its own supply pin, on its layer, and on none of another supply pin."""
    units = macro["units"]
    faults = []
    figures = []
    for views, name in ((macro, release), (previous, label)):
        pins = {rail: views["pins"].get(rail) for rail in feed_points}
        absent = sorted(rail for rail, pin in pins.items()
                        if pin is None or pin["attributes"].get("USE", ("SIGNAL",))[0] not in SUPPLY_USES)
        if absent:
            faults.append(f"no supply pin {', '.join(absent)} in {name}")
            continue
        for rail, points in feed_points.items():
            own = [shape for port in pins[rail]["ports"] for shape in port if shape[1] in ("RECT", "POLYGON")]
            others = [(other, shape) for other in supply_names(views) - {rail}
                      for port in views["pins"][other]["ports"] for shape in port if shape[1] in ("RECT", "POLYGON")]
            off, shorted = [], []
            for layer, x, y in points:
                point = (round(x * units), round(y * units))
                text = f"{x:.3f} {y:.3f}"
                if not any(shape[0] == layer and inside(point, shape) for shape in own):
                    off.append(text)
                touched = sorted({other for other, shape in others if shape[0] == layer and inside(point, shape)})
                if touched:
                    shorted.append(f"{text} on {'/'.join(touched)}")
            layers = "/".join(sorted({layer for layer, _, _ in points}))
            if off:
                faults.append(f"{len(off)} of {len(points)} {rail} feed points on no {layers} shape of {rail} "
                              f"in {name} ({listing(off)})")
            if shorted:
                faults.append(f"{len(shorted)} of {len(points)} {rail} feed points on a shape of another supply "
                              f"pin in {name} ({listing(shorted, 3)})")
            if views is macro:
                widths = sorted({min(shape[3][2] - shape[3][0], shape[3][3] - shape[3][1]) / units for shape in own
                                 if shape[1] == "RECT" and shape[0] in layers.split("/")})
                figures.append(f"{rail} {len(own)} shapes in {release}, "
                               f"{sum(len(port) for port in previous['pins'].get(rail, {}).get('ports', ()))} "
                               f"in {label} ({layers} widths {', '.join(f'{width:.3f}' for width in widths)} um)")
        if views is macro:
            for rail in feed_points:
                if previous["pins"].get(rail) and pins[rail]["attributes"] != previous["pins"][rail]["attributes"]:
                    faults.append(f"{rail} has other attributes than in {label}")
    counts = " and ".join(f"{len(points)} {rail}" for rail, points in feed_points.items())
    return faults, (f"{counts} feed points each on a shape of its own pin and on none of the other, "
                    f"in {release} and in {label}; " + ", ".join(figures))


def compare_obstructions(macro, previous, label):
    units = macro["units"]
    current, before = sorted(macro["obstructions"]), sorted(previous["obstructions"])
    missing, extra = list(before), []
    for shape in current:
        if shape in missing:
            missing.remove(shape)
        else:
            extra.append(shape)
    faults = []
    if missing:
        faults.append(f"{len(missing)} of {label}'s {len(before)} missing "
                      f"({listing([shape_text(shape, units) for shape in missing], 2)})")
    if extra:
        faults.append(f"{len(extra)} not in {label} ({listing([shape_text(shape, units) for shape in extra], 2)})")
    if not current:
        faults.append("no obstruction")
    return faults, f"{len(current)} shapes on {len({shape[0] for shape in current})} layers compared"


def covered(shapes, region):
    """True if the union of the rectangles covers every rectangle of the region."""
    for left, low, right, high in region:
        heights = sorted({low, high} | {y for shape in shapes for y in (shape[1], shape[3]) if low < y < high})
        for bottom, top in zip(heights, heights[1:]):
            position = left
            for start, end in sorted((shape[0], shape[2]) for shape in shapes if shape[1] <= bottom and shape[3] >= top):
                if start > position:
                    break
                position = max(position, end)
            if position < right:
                return False
    return True


def compare_obstructions_by_layer(macro, previous, label, free_layers):
    """Obstructions equal on every layer outside free_layers, and on those still covering the previous ones."""
    units = macro["units"]
    current, before = sorted(macro["obstructions"]), sorted(previous["obstructions"])
    missing, extra = list(before), []
    for shape in current:
        if shape in missing:
            missing.remove(shape)
        else:
            extra.append(shape)
    layers = sorted({shape[0] for shape in missing + extra})
    rectangles = {layer: [shape[3] for shape in current if shape[0] == layer and shape[1] == "RECT"] for layer in layers}
    open_layers = [layer for layer in layers if layer in free_layers and
                   not covered(rectangles[layer], [shape[3] for shape in before if shape[0] == layer and shape[1] == "RECT"])]
    counted = [shape for shape in missing if shape[0] not in free_layers or shape[0] in open_layers]
    added = [shape for shape in extra if shape[0] not in free_layers]
    faults = []
    if counted:
        faults.append(f"{len(counted)} of {label}'s {len(before)} missing "
                      f"({listing([shape_text(shape, units) for shape in counted], 2)})")
    if open_layers:
        faults.append(f"{label}'s obstruction not covered on {', '.join(open_layers)}")
    if added:
        faults.append(f"{len(added)} not in {label} ({listing([shape_text(shape, units) for shape in added], 2)})")
    if not current:
        faults.append("no obstruction")
    differences = "; ".join(f"{layer} {sum(1 for shape in missing if shape[0] == layer)} of {label}'s missing, "
                            f"{sum(1 for shape in extra if shape[0] == layer)} added" for layer in layers)
    figures = (f"{len(current)} shapes on {len({shape[0] for shape in current})} layers compared, "
               f"differences by layer: {differences or 'none'}")
    return faults, figures + (f" (may differ on {', '.join(free_layers)} if {label}'s are still covered)"
                              if not faults and differences else "")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder of the release")
    parser.add_argument("--previous-views", required=True, help="hand-off folder of the previous release")
    parser.add_argument("--release", required=True)
    parser.add_argument("--previous", required=True, help="name of the previous release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--feed-points", help="configuration with the feed points; the supply pins are then "
                        "judged by them instead of shape for shape")
    parser.add_argument("--free-layers", nargs="+", default=[],
                        help="layers whose obstructions may differ where they still cover the previous ones")
    parser.add_argument("--same", nargs="+", default=[], metavar="VIEW",
                        help="view files that must equal the previous release's byte for byte")
    parser.add_argument("--same-text", nargs="+", default=[], metavar="REPORT",
                        help="reports that must equal the previous release's line for line, with each "
                        "release's folder names and the lines that --variable-lines gives left out")
    parser.add_argument("--variable-lines", help="file of patterns, one a line, of lines that a tool "
                        "writes about its own run (times, memory), which differ from run to run")
    parser.add_argument("--folders", nargs="+", default=[],
                        help="the folders that the two releases' reports were written in, whose names "
                        "(with their work folders) are left out of the reports' comparison")
    arguments = parser.parse_args()

    results = []

    def result(ok, name, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")

    label = arguments.previous
    lef = os.path.join(arguments.views, f"{arguments.top}.lef")
    previous_lef = os.path.join(arguments.previous_views, f"{arguments.top}.lef")
    print(f"Release {arguments.release} against {label}: {lef} and {previous_lef}")

    # Abstract
    items = ["LEF outline", "LEF pins", "LEF obstructions"]
    if arguments.feed_points:
        items.insert(2, "LEF supply pins")
    try:
        macro = read_abstract(lef, arguments.top)
        previous = read_abstract(previous_lef, arguments.top)
        if macro["units"] != previous["units"]:
            raise ValueError(f"{macro['units']} database units a micron, {label} {previous['units']}")
        if arguments.feed_points:
            feed_points = read_configuration(arguments.feed_points).get("power", {}).get("sources", {})
            if not feed_points:
                raise ValueError(f"no feed points in {arguments.feed_points}")
    except (OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        for name in items:
            result(False, name, f"can't be compared ({error})")
    else:
        compares = {
            "LEF outline": lambda: compare_outline(macro, previous),
            "LEF pins": lambda: compare_pins(macro, previous, arguments.release, label, bool(arguments.feed_points)),
            "LEF supply pins": lambda: compare_supplies(macro, previous, feed_points, arguments.release, label),
            "LEF obstructions": lambda: compare_obstructions(macro, previous, label) if not arguments.free_layers
            else compare_obstructions_by_layer(macro, previous, label, arguments.free_layers),
        }
        for name in items:
            faults, figures = compares[name]()
            if name == "LEF supply pins" or (name == "LEF obstructions" and arguments.free_layers):
                result(not faults, name, "; ".join(faults) or figures)
            else:
                result(not faults, name, "; ".join(faults) if faults else f"{figures}, as in {label}")

    # Liberty pins per corner
    for corner in arguments.corners:
        name = f"Liberty {corner} pins"
        try:
            found = {}
            for folder in (arguments.views, arguments.previous_views):
                library = read_liberty(os.path.join(folder, f"{arguments.top}_{corner}.lib"))
                pins = liberty_pins(library, liberty_cell(library, arguments.top)[1])
                found[folder] = {pin: direction for pin, (direction, _) in pins.items()}
        except (OSError, ValueError, IndexError, KeyError) as error:
            result(False, name, f"can't be compared ({error})")
            continue
        pins, before = found[arguments.views], found[arguments.previous_views]
        turned = {pin for pin in set(pins) & set(before) if pins[pin] != before[pin]}
        faults = []
        if set(before) - set(pins):
            faults.append(f"{len(set(before) - set(pins))} of {label}'s missing ({listing(set(before) - set(pins))})")
        if set(pins) - set(before):
            faults.append(f"{len(set(pins) - set(before))} not in {label} ({listing(set(pins) - set(before))})")
        if turned:
            faults.append(f"{len(turned)} with another direction ({listing(turned)})")
        if not pins:
            faults.append("no pin")
        result(not faults, name, "; ".join(faults) or f"{len(pins)} pins, names and directions as in {label}")

    # Views equal byte for byte
    if arguments.same:
        differing, unreadable = [], []
        for view in arguments.same:
            try:
                if not filecmp.cmp(os.path.join(arguments.views, view),
                                   os.path.join(arguments.previous_views, view), shallow=False):
                    differing.append(view)
            except OSError as error:
                unreadable.append(f"{view}: {error.strerror}")
        faults = []
        if differing:
            faults.append(f"{len(differing)} of {len(arguments.same)} differ from {label} ({listing(differing)})")
        if unreadable:
            faults.append(f"{len(unreadable)} can't be read ({'; '.join(unreadable)})")
        result(not faults, "views equal", "; ".join(faults) or
               f"{len(arguments.same)} files byte for byte as in {label}")

    # Reports equal line for line
    if arguments.same_text:
        faults, left_out = [], 0
        try:
            patterns = []
            if arguments.variable_lines:
                with open(arguments.variable_lines) as file:
                    patterns = [re.compile(line.rstrip("\n")) for line in file
                                if line.strip() and not line.startswith("#")]
                if not patterns:
                    raise ValueError(f"no pattern in {arguments.variable_lines}")
        except (OSError, ValueError, re.error) as error:
            result(False, "reports equal", f"can't be compared ({error})")
        else:
            names = sorted({os.path.normpath(folder) + suffix
                            for folder in arguments.folders or (arguments.views, arguments.previous_views)
                            for suffix in ("_work", "")}, key=len, reverse=True)

            def lines(folder, report):
                kept, dropped = [], 0
                with open(os.path.join(folder, report)) as file:
                    for line in file:
                        if any(pattern.search(line) for pattern in patterns):
                            dropped += 1
                            continue
                        for name in names:
                            line = line.replace(name, "<folder>")
                        kept.append(line)
                return kept, dropped

            differing = []
            for report in arguments.same_text:
                try:
                    (mine, dropped), (theirs, _) = (lines(arguments.views, report),
                                                    lines(arguments.previous_views, report))
                except OSError as error:
                    faults.append(f"{report} can't be read ({error.strerror})")
                    continue
                left_out += dropped
                if mine != theirs:
                    differing.append(report)
            if differing:
                faults.insert(0, f"{len(differing)} of {len(arguments.same_text)} differ from {label} "
                              f"({listing(differing)})")
            result(not faults, "reports equal", "; ".join(faults) or
                   f"{len(arguments.same_text)} reports line for line as in {label}, with the folder names "
                   f"and {left_out} lines of the tool's run time and memory left out")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
