#!/usr/bin/env python3
# =============================================================================
# spares_def.py    Synthetic spare clusters in a routed DEF
# =============================================================================

# Clusters are added by text to a copy of a routed DEF, at the centre of
# every 12.5 um tile that holds a checked register (dense) and on a 25 um
# grid elsewhere (sparse). Spares overlap the placed cells, which the spare
# check does not look at. Each case is written as CASE.def with its cluster
# file CASE_clusters.csv. The clean case must pass, every other case fails
# on one item. The centres case is a small DEF of its own, written for the
# budget given.

import argparse
import copy
import csv
import os
import re
import sys

DENSE_PITCH = 12.5
SPARSE_PITCH = 25.0
SITE = 54
ROW = 270
LOW_KINDS = ("flop", "mux", "and2", "or2", "xor2")
REGISTERS = re.compile(r"^(u_config_registers\.|u_grant_arbiter\.)")
CASES = ("clean", "count", "lvt", "foreign_tie", "loaded_output", "unlisted", "cluster_missing")
CENTRE_REGISTER = "SDFHx4_ASAP7_75t_R"
NEAR_REGISTER = "DFFHQNx1_ASAP7_75t_SL"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--mix", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--budget", type=float, required=True, metavar="UM")
arguments = parser.parse_args()

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

with open(arguments.mix, newline="") as stream:
    mix = [(row["kind"], row["master"], int(row["count"])) for row in csv.DictReader(stream)]

inputs = {}
outputs = {}
widths = {}
for path in arguments.lef:
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
                inputs[macro], outputs[macro] = [], []
            elif fields[:1] == ["SIZE"] and macro and not pin:
                widths[macro] = round(float(fields[1]) * 1000)
            elif fields[:1] == ["PIN"] and macro:
                pin = fields[1]
            elif fields[:1] == ["DIRECTION"] and pin:
                {"INPUT": inputs, "OUTPUT": outputs}.get(fields[1], {}).setdefault(macro, []).append(pin)
            elif fields[:1] == ["END"] and fields[1:2] == [pin]:
                pin = None
for master in [master for _, master, _ in mix] + [CENTRE_REGISTER, NEAR_REGISTER]:
    if master not in widths:
        sys.exit(f"spares_def: {master} is in no LEF")
outputs["TIEHIx1_ASAP7_75t_R"] = ["H"]
outputs["TIELOx1_ASAP7_75t_R"] = ["L"]

with open(arguments.def_path) as stream:
    lines = stream.readlines()

registers = []
die = None
in_components = False
for line in lines:
    if line.startswith("DIEAREA"):
        points = [int(value) for value in re.findall(r"-?\d+", line)]
        die = (max(points[0::2]), max(points[1::2]), points)
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        words = line.split()
        place = re.search(r"PLACED \( (\d+) (\d+) \)", line)
        name = words[1].replace("\\", "") if len(words) > 2 else ""
        if place and REGISTERS.match(name) and words[2].startswith(("SDF", "DFF")):
            registers.append((int(place.group(1)), int(place.group(2))))
if die is None or not registers:
    sys.exit("spares_def: no die area or no registers in the DEF")

# -----------------------------------------------------------------------------
# Cluster sites
# -----------------------------------------------------------------------------

# The L outline: a point is inside when no notch corner lies below-left of it.
outline = list(zip(die[2][0::2], die[2][1::2]))


def inside(x, y):
    width, height = die[0], die[1]
    if not (2000 < x < width - 4000 and 2000 < y < height - 4000):
        return False
    notch = [(px, py) for px, py in outline if 0 < px < width and 0 < py < height]
    return not any(x > px - 4000 and y > py - 4000 for px, py in notch)


dense_tiles = {(int(x / 1000 // DENSE_PITCH), int(y / 1000 // DENSE_PITCH)) for x, y in registers}
sites = []
for i, j in sorted(dense_tiles):
    x, y = int((i + 0.5) * DENSE_PITCH * 1000), int((j + 0.5) * DENSE_PITCH * 1000)
    if inside(x, y):
        sites.append((x, y, "dense"))
for i in range(int(die[0] / 1000 // SPARSE_PITCH) + 1):
    for j in range(int(die[1] / 1000 // SPARSE_PITCH) + 1):
        x, y = int((i + 0.5) * SPARSE_PITCH * 1000), int((j + 0.5) * SPARSE_PITCH * 1000)
        covered = any((2 * i + di, 2 * j + dj) in dense_tiles for di in (0, 1) for dj in (0, 1))
        if inside(x, y) and not covered:
            sites.append((x, y, "sparse"))

# -----------------------------------------------------------------------------
# Spares and tie nets
# -----------------------------------------------------------------------------

def build_cluster(index, x, y, zone):
    label = f"c{index:02d}"
    spares = []
    slot = 0
    origin_x = 1080 + (x - 1080) // SITE * SITE
    origin_y = 1350 + (y - 1350) // ROW * ROW
    for kind, master, count in mix:
        for number in range(count):
            column, row = slot % 6, slot // 6
            spares.append({"name": f"spare_{label}_{kind}_{number}", "kind": kind, "master": master,
                           "x": origin_x + column * 10 * SITE, "y": origin_y + row * ROW,
                           "orient": "FS" if row % 2 == 0 else "N"})
            slot += 1
    nets = {f"spare_{label}_low": [], f"spare_{label}_high": []}
    extra = {}
    for spare in spares:
        if spare["kind"] == "tielo":
            nets[f"spare_{label}_low"].insert(0, (spare["name"], "L"))
        elif spare["kind"] == "tiehi":
            nets[f"spare_{label}_high"].insert(0, (spare["name"], "H"))
        else:
            tie = "low" if spare["kind"] in LOW_KINDS else "high"
            for pin in inputs[spare["master"]]:
                nets[f"spare_{label}_{tie}"].append((spare["name"], pin))
            # Every other spare's output carries a net of its own pin only.
            if spare["name"].endswith(("_0", "_2")):
                for pin in outputs[spare["master"]]:
                    extra[f"{spare['name']}_{pin}"] = [(spare["name"], pin)]
    nets.update(extra)
    return {"label": label, "x": x, "y": y, "zone": zone, "spares": spares, "nets": nets}


clusters = [build_cluster(index, x, y, zone) for index, (x, y, zone) in enumerate(sites)]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def find(cluster, name):
    return next(spare for spare in cluster["spares"] if spare["name"] == name)


def move_pin(cluster, pin, target_nets, target):
    for connections in cluster["nets"].values():
        if pin in connections:
            connections.remove(pin)
    target_nets.setdefault(target, []).append(pin)


def apply(case, clusters):
    listed = list(clusters)
    first, second, third = clusters[0], clusters[1], clusters[2]
    if case == "count":
        removed = f"spare_{first['label']}_and2_0"
        first["spares"] = [spare for spare in first["spares"] if spare["name"] != removed]
        for net, connections in list(first["nets"].items()):
            first["nets"][net] = [pin for pin in connections if pin[0] != removed]
            if not first["nets"][net]:
                del first["nets"][net]
    elif case == "lvt":
        spare = find(second, f"spare_{second['label']}_nand2_0")
        spare["master"] = spare["master"].replace("_ASAP7_75t_R", "_ASAP7_75t_L")
    elif case == "foreign_tie":
        pin = (f"spare_{third['label']}_xor2_0", "A")
        move_pin(third, pin, second["nets"], f"spare_{second['label']}_low")
    elif case == "loaded_output":
        pin = (f"spare_{third['label']}_buf_small_0", "A")
        move_pin(third, pin, third["nets"], f"spare_{third['label']}_inv_small_0_Y")
    elif case == "unlisted":
        listed = clusters[:-1]
    elif case == "cluster_missing":
        # The cluster whose loss leaves a register farthest from any other
        # cluster goes, from both files.
        def reach(cluster):
            others = [other for other in clusters if other is not cluster]
            return max(min(abs(x - other["x"]) + abs(y - other["y"]) for other in others)
                       for x, y in registers)
        dropped = max(clusters, key=reach)
        clusters = [cluster for cluster in clusters if cluster is not dropped]
        listed = clusters
        print(f"spares_def: cluster_missing drops {dropped['label']} at "
              f"({dropped['x'] / 1000:.3f}, {dropped['y'] / 1000:.3f})")
    return clusters, listed


def write_case(case):
    placed, listed = apply(case, copy.deepcopy(clusters))
    components = [f"    - {spare['name']} {spare['master']} + SOURCE USER + PLACED ( {spare['x']} {spare['y']} ) "
                  f"{spare['orient']} ;\n" for cluster in placed for spare in cluster["spares"]]
    nets = []
    for cluster in placed:
        for net, connections in cluster["nets"].items():
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
            nets.append(f"    - {net} {pins} + USE SIGNAL ;\n")

    with open(os.path.join(arguments.out, f"{case}.def"), "w") as stream:
        for line in lines:
            if line.startswith("COMPONENTS "):
                count = int(line.split()[1])
                stream.write(f"COMPONENTS {count + len(components)} ;\n")
            elif line.startswith("END COMPONENTS"):
                stream.writelines(components)
                stream.write(line)
            elif line.startswith("NETS "):
                count = int(line.split()[1])
                stream.write(f"NETS {count + len(nets)} ;\n")
            elif line.startswith("END NETS"):
                stream.writelines(nets)
                stream.write(line)
            else:
                stream.write(line)
    with open(os.path.join(arguments.out, f"{case}_clusters.csv"), "w") as stream:
        stream.write("cluster,x_um,y_um,zone\n")
        for cluster in listed:
            stream.write(f"{cluster['label']},{cluster['x'] / 1000:.3f},{cluster['y'] / 1000:.3f},{cluster['zone']}\n")


# -----------------------------------------------------------------------------
# Centres case
# -----------------------------------------------------------------------------

# Every spare of one cluster shares an origin, and the registers sit on the
# spares' row, so that the cell widths alone separate origin and centre
# distances. The grant arbiter register east of the cluster is within the
# budget by origins and beyond it by centres for every kind but the flop.
# The counter to the west is beyond by origins and within by centres for
# every kind.
def write_centres():
    register = widths[CENTRE_REGISTER]
    narrowest = min(widths[master] for _, master, _ in mix)
    widest = max(widths[master] for _, master, _ in mix)
    if widest >= register:
        sys.exit(f"spares_def: {CENTRE_REGISTER} is no wider than every spare")
    budget = round(arguments.budget * 1000)
    east = budget - (register - narrowest) // 4
    west = budget + (register - widest) // 4
    x = (west + 2000 + SITE - 1) // SITE * SITE
    y = 1350
    cluster = build_cluster(0, x, y, "dense")
    for spare in cluster["spares"]:
        spare["x"], spare["y"], spare["orient"] = x, y, "N"
    registers = [("u_grant_arbiter.centre_beyond", CENTRE_REGISTER, x + east, y),
                 ("u_config_registers.counter[0].centre_within", CENTRE_REGISTER, x - west, y),
                 ("u_config_registers.select[0]", NEAR_REGISTER, x, y + 2 * ROW)]
    width, height = x + east + register + 2000, y + 4 * ROW

    components = [(spare["name"], spare["master"], spare["x"], spare["y"], spare["orient"])
                  for spare in cluster["spares"]]
    components += [(name, master, rx, ry, "N") for name, master, rx, ry in registers]
    with open(os.path.join(arguments.out, "centres.def"), "w") as stream:
        stream.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN centres ;\n"
                     f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {width} {height} ) ;\n")
        stream.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, cx, cy, orient in components:
            stream.write(f"    - {name} {master} + PLACED ( {cx} {cy} ) {orient} ;\n")
        stream.write(f"END COMPONENTS\nNETS {len(cluster['nets'])} ;\n")
        for net, connections in cluster["nets"].items():
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
            stream.write(f"    - {net} {pins} + USE SIGNAL ;\n")
        stream.write("END NETS\nEND DESIGN\n")
    with open(os.path.join(arguments.out, "centres_clusters.csv"), "w") as stream:
        stream.write(f"cluster,x_um,y_um,zone\nc00,{x / 1000:.3f},{y / 1000:.3f},dense\n")
    print(f"spares_def: centres puts u_grant_arbiter.centre_beyond {east / 1000:.3f} um and "
          f"u_config_registers.counter[0].centre_within {west / 1000:.3f} um from the spares by origins")


os.makedirs(arguments.out, exist_ok=True)
for case in CASES:
    write_case(case)
write_centres()
dense = sum(1 for cluster in clusters if cluster["zone"] == "dense")
print(f"spares_def: {len(clusters)} clusters ({dense} dense), {len(CASES) + 1} cases in {arguments.out}")
