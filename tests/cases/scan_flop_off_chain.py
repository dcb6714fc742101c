#!/usr/bin/env python3
# =============================================================================
# scan_flop_off_chain.py    One loaded flop taken off its chain
# =============================================================================

# The flop nearest the middle of the first chain whose output still drives
# functional logic without the chain is bypassed: its successor's SI moves
# to the flop's own SI net, which the flop keeps. The chain file loses the
# flop's row, and the rows after it are renumbered. Their inverted column
# takes the bypassed flop's polarity, so that the file stays true for the
# shift check as well. The flop's name is written to NAME_FILE.

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_scan_coverage import read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out-netlist", required=True)
parser.add_argument("--out-chains", required=True)
parser.add_argument("--name-file", required=True)
parser.add_argument("--top", default="injection_arbiter")
arguments = parser.parse_args()

instances, pins, _ = read_netlist(arguments.netlist, arguments.top)
with open(arguments.chains, newline="") as stream:
    rows = list(csv.DictReader(stream))
chains = {}
for row in rows:
    chains.setdefault(int(row["chain"]), []).append(row)

# -----------------------------------------------------------------------------
# Flop to bypass
# -----------------------------------------------------------------------------

chosen = None
for chain in sorted(chains):
    members = chains[chain]
    middle = len(members) // 2
    for position in sorted(range(1, len(members) - 1), key=lambda position: abs(position - middle)):
        flop = instances.get(members[position]["instance"])
        successor = instances.get(members[position + 1]["instance"])
        if not flop or not successor or "QN" not in flop["pins"] or "SI" not in flop["pins"]:
            continue
        output = flop["pins"]["QN"]
        on_successor = successor["pins"].get("SI") == output
        # Pins left on the output once the successor's SI is moved away
        if pins.get(output, 0) - 1 - int(on_successor) >= 1:
            chosen = (chain, position)
            break
    if chosen:
        break
if chosen is None:
    sys.exit("scan_flop_off_chain: no loaded flop with a successor on any chain")

chain, position = chosen
flop_row = chains[chain][position]
successor_row = chains[chain][position + 1]
bypass_net = instances[flop_row["instance"]]["pins"]["SI"]

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

with open(arguments.netlist) as stream:
    text = stream.read()

name = re.escape(successor_row["instance"])
statement = re.compile(r"(^\s*\w+\s+\\?" + name + r"\s*\()(.*?)(\)\s*;)", re.S | re.M)
match = statement.search(text)
if not match:
    sys.exit(f"scan_flop_off_chain: no statement for {successor_row['instance']}")
written = bypass_net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", bypass_net) else "\\" + bypass_net + " "
connections, count = re.subn(r"\.SI\s*\(\s*(\\\S+|[^()]*?)\s*\)", lambda _: f".SI({written})", match.group(2))
if count != 1:
    sys.exit(f"scan_flop_off_chain: {successor_row['instance']} has {count} SI connections")
text = text[:match.start(2)] + connections + text[match.end(2):]
with open(arguments.out_netlist, "w") as stream:
    stream.write(text)

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

flip = int(flop_row["inverted"]) ^ int(successor_row["inverted"])
members = chains[chain]
del members[position]
for index, row in enumerate(members):
    row["position"] = str(index)
    if index >= position:
        row["inverted"] = str(int(row["inverted"]) ^ flip)
with open(arguments.out_chains, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=["chain", "position", "instance", "clock", "inverted"],
                            lineterminator="\n")
    writer.writeheader()
    for number in sorted(chains):
        writer.writerows(chains[number])
with open(arguments.name_file, "w") as stream:
    stream.write(flop_row["instance"] + "\n")

print(f"scan_flop_off_chain: {flop_row['instance']} (chain {chain} position {position}) bypassed, "
      f"{successor_row['instance']} SI now on {bypass_net}")
