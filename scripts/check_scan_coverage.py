#!/usr/bin/env python3
# =============================================================================
# check_scan_coverage.py    Every loaded scan flop is on a chain
# =============================================================================

import argparse
import csv
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
OUTPUT_PINS = ("Q", "QN")


def stop(detail):
    print(f"FAIL  input: {detail}")
    print("scan coverage: FAIL, the check could not run")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Instances with their pin connections, the pin count of every net, and the
# nets that reach a port or an assign, which count as loads.
def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        stop(f"{path}: no module {top}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)

    instances = {}
    pins = {}
    external = set()
    # The first statement is the module's port list.
    for statement in body.split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            external.update(net_name(word) for word in re.split(r"[\s,]+", statement)
                            if word and word not in ("input", "output", "inout", "wire") and not word.startswith("["))
            continue
        if words[0] == "assign":
            external.update(net_name(name) for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", statement)[1:])
            continue
        if words[0] in KEYWORDS:
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            stop(f"{path}: unparsed statement '{' '.join(words)[:80]}'")
        master, name, connections = instance.groups()
        connected = {}
        for pin, net in CONNECTION.findall(connections):
            net = net_name(net)
            if net and not re.fullmatch(r"\d*'[bdhBDH][0-9a-fA-FxXzZ_]+", net):
                connected[pin] = net
                pins[net] = pins.get(net, 0) + 1
        instances[net_name(name)] = {"master": master, "pins": connected}
    if not instances:
        stop(f"{path}: no instances in {top}")
    # Bus ports reach every bit of the bus.
    buses = {net.split("[")[0] for net in external}
    return instances, pins, buses


def loaded(net, pins, buses):
    if net is None:
        return False
    return pins.get(net, 0) > 1 or net in buses or net.split("[")[0] in buses


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

def read_chains(path):
    chained = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["chain", "position", "instance", "clock", "inverted"]:
            stop(f"{path}: header is {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 5:
                stop(f"{path}:{line}: {len(row)} fields")
            try:
                chain, position = int(row[0]), int(row[1])
            except ValueError:
                stop(f"{path}:{line}: unparsed row {row}")
            if row[2] in chained:
                stop(f"{path}:{line}: {row[2]} is on chain {chained[row[2]][0]} already")
            chained[row[2]] = (chain, position)
    if not chained:
        stop(f"{path}: no rows")
    return chained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="injection_arbiter")
    arguments = parser.parse_args()

    try:
        instances, pins, buses = read_netlist(arguments.netlist, arguments.top)
        chained = read_chains(arguments.chains)
    except (OSError, UnicodeDecodeError) as error:
        stop(str(error))

    failures = 0
    covered = []
    open_on_chain = []
    exempt = []
    uncovered = []
    for name, instance in sorted(instances.items()):
        if not instance["master"].startswith("SDF"):
            continue
        outputs = [pin for pin in OUTPUT_PINS if pin in instance["pins"]]
        used = [pin for pin in outputs if loaded(instance["pins"][pin], pins, buses)]
        if name in chained:
            (covered if used else open_on_chain).append(name)
        elif used:
            failures += 1
            uncovered.append(name)
            net = instance["pins"][used[0]]
            print(f"FAIL  {name}: {used[0]} drives {max(pins.get(net, 0) - 1, 1)} pins on {net}, "
                  f"and the flop is on no chain")
        else:
            exempt.append(name)

    for name, (chain, position) in sorted(chained.items(), key=lambda item: item[1]):
        if name not in instances or not instances[name]["master"].startswith("SDF"):
            failures += 1
            print(f"FAIL  chain {chain} position {position}: {name} is no scan flop of the netlist")

    unscanned = sum(1 for instance in instances.values() if instance["master"].startswith("DFF"))
    print()
    print(f"{'scan flops, loaded, on a chain':<40} {len(covered):>6}")
    print(f"{'scan flops, open output, on a chain':<40} {len(open_on_chain):>6}")
    print(f"{'scan flops, open output, on no chain':<40} {len(exempt):>6}")
    print(f"{'scan flops, loaded, on no chain':<40} {len(uncovered):>6}")
    print(f"{'flops without scan (not checked)':<40} {unscanned:>6}")
    print(f"{'chain file rows':<40} {len(chained):>6}")
    for name in exempt:
        print(f"exempt  {name}: open output")
    print()

    if failures:
        print(f"scan coverage: FAIL, {failures} problems")
        return 1
    print(f"scan coverage: PASS, {len(covered)} loaded scan flops on {len({c for c, _ in chained.values()})} chains, "
          f"{len(exempt)} open flops exempt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
