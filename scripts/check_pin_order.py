#!/usr/bin/env python3
# =============================================================================
# check_pin_order.py    Edge and order of the pins against a start DEF
# =============================================================================

# Each pin belongs to the die edge that it lies on, found from the die
# polygon, so that the two inner edges of the notch count as edges of their
# own. The pins of each edge are then compared in order along it.

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  input: {message}")
    print("pin order: FAIL, the check could not run")
    sys.exit(1)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not match:
        fail(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    if len(points) < 4:
        fail(f"{path}: DIEAREA holds {len(points)} points, not a polygon")
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    pins = {}
    for block in re.split(r"\n(?=    - )", section.group(2)):
        block = block.strip()
        if not block:
            continue
        name = re.match(r"- (\S+)", block)
        if not name:
            fail(f"{path}: unparsed pin entry '{block[:60]}'")
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            fail(f"{path}: pin {name.group(1)} has no layer or place")
        pins[name.group(1)] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    if len(pins) == 0:
        fail(f"{path}: no signal pins")
    return points, pins


def edges_of(points):
    edges = []
    for index, start in enumerate(points):
        end = points[(index + 1) % len(points)]
        if start[0] != end[0] and start[1] != end[1]:
            fail(f"die polygon edge {start} to {end} is not upright or level")
        edges.append((start, end))
    return edges


def edge_name(start, end, box):
    (x1, y1), (x2, y2) = start, end
    low_x, low_y, high_x, high_y = box
    if y1 == y2:
        if y1 == low_y:
            return "south"
        if y1 == high_y:
            return "north"
        return f"inner level at y = {y1}"
    if x1 == low_x:
        return "west"
    if x1 == high_x:
        return "east"
    return f"inner upright at x = {x1}"


def classify(points, pins, path):
    edges = edges_of(points)
    box = (min(p[0] for p in points), min(p[1] for p in points),
           max(p[0] for p in points), max(p[1] for p in points))
    order = {}
    for name, (layer, x, y) in pins.items():
        best = None
        for start, end in edges:
            (x1, y1), (x2, y2) = start, end
            if y1 == y2 and min(x1, x2) <= x <= max(x1, x2):
                distance, along = abs(y - y1), x
            elif x1 == x2 and min(y1, y2) <= y <= max(y1, y2):
                distance, along = abs(x - x1), y
            else:
                continue
            if best is None or distance < best[0]:
                best = (distance, edge_name(start, end, box), along)
        if best is None:
            fail(f"{path}: pin {name} lies beside no die edge")
        distance, edge, along = best
        order.setdefault(edge, []).append((along, name, layer))
    return {edge: sorted(entries) for edge, entries in order.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF whose pin order must hold")
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    start = classify(*read_def(arguments.start), arguments.start)
    final = classify(*read_def(arguments.final), arguments.final)

    # Inner edges are named by their coordinate, which differs between
    # outlines, so they are matched by kind in the order of their coordinate.
    def kinds(order):
        named = {}
        for kind in ("inner level", "inner upright"):
            inner = sorted((edge for edge in order if edge.startswith(kind)),
                           key=lambda edge: float(edge.split("= ")[1]))
            for index, edge in enumerate(inner):
                named[edge] = f"{kind} {index}"
        return {named.get(edge, edge): entries for edge, entries in order.items()}

    start, final = kinds(start), kinds(final)
    failures = 0
    for edge in sorted(set(start) | set(final)):
        before = [(name, layer) for _, name, layer in start.get(edge, [])]
        after = [(name, layer) for _, name, layer in final.get(edge, [])]
        if before == after:
            print(f"PASS  {edge}: {len(after)} pins in the start's order and layers")
            continue
        failures += 1
        moved = [f"{b[0]} -> {a[0]}" for b, a in zip(before, after) if b != a][:4]
        print(f"FAIL  {edge}: {len(before)} pins in the start, {len(after)} here, first differences {moved}")
    if failures:
        print(f"pin order: FAIL ({failures} edges)")
        sys.exit(1)
    print(f"pin order: PASS ({len(final)} edges, {sum(len(v) for v in final.values())} pins)")


if __name__ == "__main__":
    main()
