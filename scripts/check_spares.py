#!/usr/bin/env python3
# =============================================================================
# check_spares.py    Spare cell clusters, ties and distances
# =============================================================================

import argparse
import csv
import math
import re
import statistics
import sys

SPARE_NAME = re.compile(r"^spare_c(\d{2})_(\w+)_(\d+)$")
RVT_SUFFIX = "_ASAP7_75t_R"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
GROUPS = ("config_registers", "counters", "grant_arbiter")
COUNTERS = ("u_config_registers.counter[", "u_config_registers.grant_counter[",
            "u_config_registers.counter_events")


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, item, detail):
        self.count += 1
        print(f"FAIL  {item}: {detail}")


def stop(detail):
    print(f"FAIL  input: {detail}")
    print("spares: FAIL, the check could not run")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_mix(path):
    mix = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["kind", "master", "count"]:
            stop(f"{path}: header is {reader.fieldnames}")
        for row in reader:
            try:
                count = int(row["count"])
            except (TypeError, ValueError):
                stop(f"{path}: unparsed row {row}")
            if not re.fullmatch(r"\w+", row["kind"] or "") or not row["master"] or count < 1:
                stop(f"{path}: bad row {row}")
            mix[row["kind"]] = (row["master"], count)
    if not mix:
        stop(f"{path}: no kinds")
    return mix


def read_clusters(path):
    clusters = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["cluster", "x_um", "y_um", "zone"]:
            stop(f"{path}: header is {reader.fieldnames}")
        for row in reader:
            match = re.fullmatch(r"c?(\d+)", (row["cluster"] or "").strip())
            try:
                x, y = float(row["x_um"]), float(row["y_um"])
            except (TypeError, ValueError):
                stop(f"{path}: unparsed row {row}")
            if not match or row["zone"] not in ("dense", "sparse"):
                stop(f"{path}: bad row {row}")
            number = int(match.group(1))
            if number in clusters:
                stop(f"{path}: cluster {number:02d} is listed twice")
            clusters[number] = {"x": x, "y": y, "zone": row["zone"]}
    if not clusters:
        stop(f"{path}: no clusters")
    return clusters


# Signal pin directions and size per master. The tie cells' H and L pins
# carry no direction in the kit's LEF, so every pin of a TIEHIGH or TIELOW
# macro is taken as an output.
def read_lefs(paths):
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        tie = False
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, tie = fields[1], False
                    pins[macro] = {}
                elif macro and fields[0] == "CLASS":
                    tie = len(fields) > 2 and fields[2] in ("TIEHIGH", "TIELOW")
                elif macro and not pin and fields[0] == "SIZE":
                    try:
                        sizes[macro] = (float(fields[1]), float(fields[3]))
                    except (IndexError, ValueError):
                        stop(f"{path}: unparsed size of {macro}")
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                    pins[macro][pin] = "OUTPUT" if tie else None
                elif pin and fields[0] == "DIRECTION" and not tie:
                    pins[macro][pin] = fields[1]
                elif pin and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif pin and fields[0] == "END" and fields[1:2] == [pin]:
                    pin = None
                elif macro and fields[0] == "END" and fields[1:2] == [macro]:
                    macro = None
    if not pins:
        stop("no macros in the LEF files")
    return pins, sizes


def statements(stream, end):
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    stop(f"no '{end}' line")


# Components with placement, and for every net the pins before its first
# '+', which is where the routing begins.
def read_def(path):
    units = None
    components = {}
    nets = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[:1] == ["COMPONENTS"]:
                for text in statements(stream, "END COMPONENTS"):
                    words = text.split()
                    if len(words) < 3 or words[0] != "-":
                        stop(f"{path}: unparsed component '{text[:80]}'")
                    name = words[1].replace("\\", "")
                    place = PLACEMENT.search(text)
                    origin = (int(place.group(1)), int(place.group(2))) if place else None
                    orient = place.group(3) if place else None
                    components[name] = {"master": words[2], "origin": origin, "orient": orient}
            elif fields[:1] == ["NETS"]:
                for text in statements(stream, "END NETS"):
                    words = text.split(None, 2)
                    if len(words) < 2 or words[0] != "-":
                        stop(f"{path}: unparsed net '{text[:80]}'")
                    head = text.split(" + ", 1)[0]
                    pins = [(instance.replace("\\", ""), pin.replace("\\", ""))
                            for instance, pin in CONNECTION.findall(head)]
                    nets[words[1].replace("\\", "")] = pins
    if units is None or not components or not nets:
        stop(f"{path}: units, components or nets missing")
    return units, components, nets


# -----------------------------------------------------------------------------
# Cluster contents, masters, ties and outputs
# -----------------------------------------------------------------------------

def check_contents(components, mix, clusters, fail):
    spares = {}
    counts = {(number, kind): 0 for number in clusters for kind in mix}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        kind = match.group(2) if match else None
        if not match or kind not in mix:
            fail("names", f"{name} ({component['master']}) is no spare of the mix")
            continue
        number = int(match.group(1))
        if number not in clusters:
            fail("clusters", f"{name} belongs to cluster {number:02d}, which the cluster file does not list")
            continue
        master = component["master"]
        if not master.endswith(RVT_SUFFIX):
            fail("RVT", f"{name} is {master}")
        elif master != mix[kind][0]:
            fail("masters", f"{name} is {master}, the mix has {mix[kind][0]}")
        if component["origin"] is None:
            fail("placement", f"{name} is not placed")
            continue
        counts[(number, kind)] += 1
        spares[name] = {"cluster": number, "kind": kind, "master": master,
                        "origin": component["origin"], "orient": component["orient"]}
    for (number, kind), count in sorted(counts.items()):
        if count != mix[kind][1]:
            fail("mix", f"cluster {number:02d} holds {count} {kind}, the mix has {mix[kind][1]}")
    return spares, counts


def check_wiring(spares, components, nets, pins, used, fail):
    where = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            where[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        component = components.get(instance)
        if component is None:
            return None
        return pins.get(component["master"], {}).get(pin)

    # Tie nets of each cluster, and any second driver on them
    ties = {}
    for name, spare in spares.items():
        if not spare["master"].startswith("TIE"):
            continue
        for pin in pins.get(spare["master"], {}):
            net = where.get((name, pin))
            if net is None:
                continue
            ties.setdefault(spare["cluster"], set()).add(net)
            for instance, other in nets[net]:
                if (instance, other) != (name, pin) and direction(instance, other) in ("OUTPUT", "INOUT", "PORT"):
                    fail("ties", f"tie net {net} of cluster {spare['cluster']:02d} is also driven by {instance} {other}")

    for name, spare in sorted(spares.items()):
        master = spare["master"]
        if master not in pins:
            fail("LEF", f"{name}: {master} is in no LEF")
            continue
        if master.startswith("TIE") or name in used:
            continue
        for pin, pin_direction in sorted(pins[master].items()):
            net = where.get((name, pin))
            if pin_direction == "INPUT":
                if net is None:
                    fail("ties", f"{name} {pin} is open")
                elif net not in ties.get(spare["cluster"], ()):
                    fail("ties", f"{name} {pin} is on {net}, not on a tie net of cluster {spare['cluster']:02d}")
            elif pin_direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    loads = [f"{instance} {other}" for instance, other in nets[net] if instance != name]
                    fail("outputs", f"{name} {pin} drives {len(loads)} pins on {net}, first {loads[0]}")
            else:
                fail("LEF", f"{name} {pin} has direction {pin_direction}")


# -----------------------------------------------------------------------------
# Register distances
# -----------------------------------------------------------------------------

def register_group(name):
    if name.startswith(COUNTERS):
        return "counters"
    if name.startswith("u_config_registers."):
        return "config_registers"
    if name.startswith("u_grant_arbiter."):
        return "grant_arbiter"
    return None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# Centre of a placed cell's box in database units. Rotated placements
# swap the box's width and height.
def centre(component, size, units):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return x + width * units / 2, y + height * units / 2


def check_distances(components, spares, mix, sizes, units, budget, table_path, fail):
    kinds = list(mix)
    registers = []
    for name, component in sorted(components.items()):
        group = register_group(name)
        if group is None or name.startswith("spare_") or not component["master"].startswith(("SDF", "DFF")):
            continue
        if component["origin"] is None:
            fail("placement", f"register {name} is not placed")
            continue
        registers.append((group, name, component))

    # A cell without a LEF size stops the check rather than falling back to
    # its origin.
    measured = [(name, component["master"]) for _, name, component in registers]
    measured += [(name, spare["master"]) for name, spare in sorted(spares.items())]
    unsized = [(name, master) for name, master in measured if master not in sizes]
    if unsized:
        name, master = unsized[0]
        stop(f"{name} is {master}, which is in no LEF, so its centre is unknown "
             f"({len(unsized)} such cells)")

    spots = {kind: [centre(spare, sizes[spare["master"]], units) for spare in spares.values()
                    if spare["kind"] == kind]
             for kind in kinds}
    rows = []
    for group, name, component in registers:
        x, y = centre(component, sizes[component["master"]], units)
        distances = {}
        for kind in kinds:
            if spots[kind]:
                distances[kind] = min(abs(x - sx) + abs(y - sy) for sx, sy in spots[kind]) / units
            else:
                distances[kind] = math.inf
        rows.append({"group": group, "register": name, "x": x / units, "y": y / units, "distances": distances})

    if table_path:
        with open(table_path, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["group", "register", "centre_x_um", "centre_y_um"] +
                            [f"{kind}_centre_distance_um" for kind in kinds])
            for row in rows:
                writer.writerow([row["group"], row["register"], f"{row['x']:.3f}", f"{row['y']:.3f}"] +
                                [f"{row['distances'][kind]:.3f}" for kind in kinds])

    print()
    if budget is None:
        print("Distance between centres, each register to the nearest free spare (um), with no budget")
    else:
        print(f"Distance between centres, each register to the nearest spare (um), budget {budget:.3f} um")
    print(f"  {'group':<18} {'registers':>9}  {'kind':<11} {'median':>8} {'p90':>8} {'max':>8}  over")
    for group in GROUPS:
        members = [row for row in rows if row["group"] == group]
        if not members:
            fail("distance", f"no registers in group {group}")
            continue
        for kind in kinds:
            values = [row["distances"][kind] for row in members]
            over = [row for row in members if budget is not None and row["distances"][kind] > budget]
            print(f"  {group:<18} {len(members):>9}  {kind:<11} {statistics.median(values):>8.2f} "
                  f"{percentile(values, 0.9):>8.2f} {max(values):>8.2f}  {len(over)}")
            if over:
                worst = max(over, key=lambda row: row["distances"][kind])
                fail("distance", f"{len(over)} {group} registers are over {budget:.3f} um from a {kind}, "
                                 f"worst {worst['register']} at {worst['distances'][kind]:.2f} um")
    if rows:
        distance, kind, name = max((row["distances"][kind], kind, row["register"]) for row in rows for kind in kinds)
        print(f"  worst: {name} to the nearest {kind}, {distance:.2f} um")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def print_tables(clusters, counts, mix):
    print("Clusters by zone")
    for zone in ("dense", "sparse"):
        print(f"  {zone:<8} {sum(1 for cluster in clusters.values() if cluster['zone'] == zone):>4}")
    print(f"  {'total':<8} {len(clusters):>4}")
    print()
    print("Spares by kind")
    print(f"  {'kind':<11} {'master':<22} {'mix':>4} {'found':>6} {'expected':>8}")
    found_total = expected_total = 0
    for kind, (master, count) in mix.items():
        found = sum(counts[(number, kind)] for number in clusters)
        expected = count * len(clusters)
        found_total += found
        expected_total += expected
        print(f"  {kind:<11} {master:<22} {count:>4} {found:>6} {expected:>8}")
    print(f"  {'total':<11} {'':<22} {sum(count for _, count in mix.values()):>4} "
          f"{found_total:>6} {expected_total:>8}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--max-distance", type=float, metavar="UM",
                        help="budget; without --used it must be given")
    parser.add_argument("--distances", help="CSV of each register's distance to each kind")
    parser.add_argument("--used", help="CSV of an ECO's gates, whose column spare names the spares it took")
    arguments = parser.parse_args()
    if arguments.max_distance is None and not arguments.used:
        parser.error("--max-distance is required unless --used is given")

    try:
        mix = read_mix(arguments.mix)
        clusters = read_clusters(arguments.clusters)
        pins, sizes = read_lefs(arguments.lef)
        units, components, nets = read_def(arguments.def_path)
    except (OSError, UnicodeDecodeError) as error:
        stop(str(error))
    for kind, (master, _) in mix.items():
        if master not in pins:
            stop(f"the mix's {kind} master {master} is in no LEF")
    print(f"spares: {arguments.def_path}, {len(components)} components, {len(nets)} nets, "
          f"{len(clusters)} clusters in {arguments.clusters}")

    fail = Failures()
    spares, counts = check_contents(components, mix, clusters, fail)

    # Spares that an ECO took are wired into the design and are no longer
    # held to the ties, the open outputs or the distance budget.
    used = set()
    if arguments.used:
        try:
            with open(arguments.used, newline="") as stream:
                reader = csv.DictReader(stream)
                if "spare" not in (reader.fieldnames or []):
                    stop(f"{arguments.used}: no column spare")
                used = {row["spare"] for row in reader}
        except OSError as error:
            stop(str(error))
        for name in sorted(used - set(spares)):
            fail("used", f"{name} is not a spare of this layout")
        print(f"spares: {len(used)} spares used by the ECO in {arguments.used}")

    check_wiring(spares, components, nets, pins, used, fail)
    print()
    print_tables(clusters, counts, mix)
    free = {name: spare for name, spare in spares.items() if name not in used}
    check_distances(components, free, mix, sizes, units, arguments.max_distance, arguments.distances, fail)

    print()
    if fail.count:
        print(f"spares: FAIL, {fail.count} problems")
        return 1
    print(f"spares: PASS, {len(spares)} spares in {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
