#!/usr/bin/env python3
# =============================================================================
# gds_cell_moved.py    One standard cell moved by one site
# =============================================================================

# The lowest logic cell of the top cell (not a filler, decap or tap) is moved
# right by one placement site. Its base layers must then fail the XOR.

import argparse
import sys

import klayout.db as db

SITE_UM = 0.054
SKIPPED = ("FILLER", "DECAP", "TAPCELL")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("moved")
parser.add_argument("--top", default="injection_arbiter")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
if not layout.has_cell(arguments.top):
    sys.exit(f"gds_cell_moved: no cell {arguments.top} in {arguments.source}")
top = layout.cell(arguments.top)

candidates = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if "_ASAP7_75t_" in name and not name.startswith(SKIPPED) and instance.size() == 1:
        box = instance.bbox()
        candidates.append(((box.bottom, box.left, name), instance))
if not candidates:
    sys.exit(f"gds_cell_moved: no standard cell under {arguments.top}")
(_, _, name), instance = min(candidates, key=lambda item: item[0])

before = instance.dbbox()
instance.transform(db.DTrans(SITE_UM, 0.0))
drawn = sorted({f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                for index in layout.layer_indexes()
                if not layout.cell(instance.cell_index).bbox_per_layer(index).empty()},
               key=lambda text: tuple(int(part) for part in text.split("/")))
layout.write(arguments.moved)
print(f"gds_cell_moved: {name} at {before} moved by {SITE_UM} um to {instance.dbbox()}")
print(f"gds_cell_moved: the cell draws {', '.join(drawn)}")
