#!/usr/bin/env python3
# =============================================================================
# check_base_layers.py    XOR of the layers below M1 between releases
# =============================================================================

import argparse
import heapq
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"^[MV](\d+)$")
FIRST_BOXES = 3


def stop(detail):
    print(f"FAIL  input: {detail}")
    print("base layers: FAIL, the check could not run")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Layer map
# -----------------------------------------------------------------------------

# Every named entry of the layer properties that is not M1 or above, nor a
# via from V1 up, is a base layer. V0 and the threshold voltage and trench
# layers are kept, because the kit lists them outside the metal stack.
def read_base_layers(path):
    layers = {}
    routing = set()
    metals = set()
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        label = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)", entry.findtext("name") or "")
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not label or not source:
            continue
        name = label.group(3)
        number = (int(source.group(1)), int(source.group(2)))
        level = ROUTING.match(name)
        if level and int(level.group(1)) >= 1:
            routing.add(number[0])
            metals.add(name)
        else:
            layers.setdefault(name, set()).add(number)
    if "M1" not in metals:
        stop(f"{path}: no M1 entry")
    return layers, routing


def flat_counts(layout, top):
    """Flat shape count of every layer index under the top cell."""
    multiplicity = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        weight = multiplicity.get(index, 0)
        if not weight:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + weight * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(layout.cell(cell).shapes(index).size() * weight
                                                  for cell, weight in multiplicity.items())
    return counts


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} can't be read ({error})")
    if not layout.has_cell(top_name):
        stop(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


# -----------------------------------------------------------------------------
# XOR
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the release the change starts from")
    parser.add_argument("changed", help="GDS of the metal-only change")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--cells", action="append", required=True,
                        help="standard-cell GDS, whose base layers must show in the releases")
    parser.add_argument("--top", default="injection_arbiter")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    arguments = parser.parse_args()
    started = time.time()

    try:
        names, routing = read_base_layers(arguments.layers)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"layer properties can't be read ({error})")
    if not names:
        stop(f"{arguments.layers}: no layers below M1")

    drawn = set()
    for path in arguments.cells:
        library = db.Layout()
        try:
            library.read(path)
        except RuntimeError as error:
            stop(f"{path} can't be read ({error})")
        for index in library.layer_indexes():
            if any(not cell.shapes(index).is_empty() for cell in library.each_cell()):
                info = library.get_info(index)
                drawn.add((info.layer, info.datatype))

    base, base_top = read_gds(arguments.base, arguments.top)
    changed, changed_top = read_gds(arguments.changed, arguments.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        stop(f"database units differ, {base.dbu} and {changed.dbu} um")
    counts = (flat_counts(base, base_top), flat_counts(changed, changed_top))
    print(f"base layers: {arguments.base} ({base.cells()} cells) against {arguments.changed} "
          f"({changed.cells()} cells), read in {time.time() - started:.0f} s")

    # Layer numbers of the base layers, with every datatype found in either file
    pairs = {number: name for name, numbers in names.items() for number in numbers}
    owner = {number[0]: name for number, name in pairs.items()}
    unmapped = set()
    for found in counts:
        for number, count in found.items():
            if not count:
                continue
            if number[0] in owner:
                pairs.setdefault(number, owner[number[0]])
            elif number[0] not in routing:
                unmapped.add(number)

    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    results = {}
    script = []
    for slot, number in enumerate(sorted(pairs)):
        for key, layout, top in (("a", base, base_top), ("b", changed, changed_top)):
            index = layout.find_layer(*number)
            if index is None:
                index = layout.layer(*number)
            processor.input(f"{key}{slot}", layout, top.cell_index(), index)
        results[number] = db.Region()
        processor.output(f"x{slot}", results[number])
        script.append(f"_output(x{slot}, a{slot} ^ b{slot});")
    processor.queue("\n".join(script))
    processor.execute("XOR of the base layers")

    # Results per layer
    failures = 0
    print()
    print(f"  {'layer':<10} {'GDS':>7} {'base':>10} {'changed':>10} {'XOR':>8}")
    for number in sorted(pairs, key=lambda number: (pairs[number], number)):
        region = results[number]
        region.merge()
        shapes = [found.get(number, 0) for found in counts]
        xor = region.count()
        print(f"  {pairs[number]:<10} {number[0]:>3}/{number[1]:<3} {shapes[0]:>10} {shapes[1]:>10} {xor:>8}")
        if xor:
            failures += 1
            boxes = heapq.nsmallest(FIRST_BOXES, (polygon.bbox() for polygon in region.each()),
                                    key=lambda box: (box.bottom, box.left))
            listed = ", ".join(str(box.to_dtype(base.dbu)) for box in boxes)
            print(f"FAIL  {pairs[number]} {number[0]}/{number[1]}: {xor} XOR shapes, first {listed}")
    print()

    for name, numbers in sorted(names.items()):
        present = any(found.get(number, 0) for found in counts for number in pairs if pairs[number] == name)
        if not present and numbers & drawn:
            failures += 1
            print(f"FAIL  {name}: the standard cells draw it, but neither file holds a shape on it")
        elif not present:
            print(f"note  {name}: drawn by no standard cell and absent from both files")
    for number in sorted(unmapped):
        failures += 1
        print(f"FAIL  layer {number[0]}/{number[1]}: in the files but not in the layer properties")

    elapsed = time.time() - started
    if failures:
        print(f"base layers: FAIL, {failures} problems on {len(pairs)} layers, {elapsed:.0f} s")
        return 1
    print(f"base layers: PASS, {len(pairs)} layers below M1 match, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
