#!/usr/bin/env python3
# =============================================================================
# memory_drop.py    Static drop at each memory and feed-column distances
# =============================================================================

import argparse
import csv
import re
import sys

SUPPLY_V = 0.63


def fail(message):
    print(f"memory_drop: FAIL, {message}")
    sys.exit(1)


def read_width(lef_path):
    with open(lef_path) as stream:
        match = re.search(r"MACRO fakeregfile_128x64.*?SIZE ([0-9.]+) BY", stream.read(), re.S)
    if not match:
        fail(f"{lef_path}: no size of fakeregfile_128x64")
    return float(match.group(1))


def read_memories(def_path, width):
    memories = {}
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) fakeregfile_128x64 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                bank = re.search(r"(load|state)_bank\[(\d)\]", name)
                memories[f"{bank.group(1)}_bank[{bank.group(2)}]"] = (int(match.group(2)), int(match.group(3)))
            if line.startswith("PINS"):
                break
    if units is None or len(memories) != 8:
        fail(f"{def_path}: units {units}, {len(memories)} memories")
    return {name: (x / units, x / units + width) for name, (x, y) in memories.items()}


def read_columns(sources_path):
    columns = {"VDD": set(), "VSS": set()}
    with open(sources_path) as stream:
        text = stream.read()
    for net in columns:
        match = re.search(rf"sources\.{net} = \[(.*)\]", text)
        if not match:
            fail(f"{sources_path}: no sources of {net}")
        for x, y in re.findall(r'\["M7", ([0-9.]+), ([0-9.]+)\]', match.group(1)):
            columns[net].add(float(x))
    return columns


def read_drops(voltage_path, net):
    drops = {}
    worst = 0.0
    with open(voltage_path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                voltage = float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"{voltage_path}: unparsed row {row}")
            drop = SUPPLY_V - voltage if net == "VDD" else voltage
            worst = max(worst, drop)
            bank = re.search(r"(load|state)_bank\\?\[(\d)\\?\]\.sram\.memory$", row["Instance"])
            if bank:
                name = f"{bank.group(1)}_bank[{bank.group(2)}]"
                drops[name] = max(drops.get(name, 0.0), drop)
    if len(drops) != 8:
        fail(f"{voltage_path}: {len(drops)} memories")
    return drops, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the memory's LEF")
    parser.add_argument("--sources", required=True, help="sign-off feed-point file")
    parser.add_argument("--ir", help="folder of sign-off's ir results (VDD.voltage.csv, VSS.voltage.csv)")
    arguments = parser.parse_args()

    memories = read_memories(arguments.def_path, read_width(arguments.lef))
    columns = read_columns(arguments.sources)
    drops = {}
    if arguments.ir:
        for net in ("VDD", "VSS"):
            drops[net] = read_drops(f"{arguments.ir}/{net}.voltage.csv", net)

    header = f"{'memory':<14} {'x (um)':>8} {'VDD col (um)':>13} {'VSS col (um)':>13}"
    if drops:
        header += f" {'VDD drop':>9} {'VSS drop':>9}"
    print(header)
    for name, (left, right) in sorted(memories.items(), key=lambda item: item[1][0]):
        distance = {}
        for net in ("VDD", "VSS"):
            distance[net] = min(0.0 if left <= x <= right else min(abs(x - left), abs(x - right))
                                for x in columns[net])
        line = f"{name:<14} {left:8.3f} {distance['VDD']:13.2f} {distance['VSS']:13.2f}"
        if drops:
            line += "".join(f" {100 * drops[net][0][name] / SUPPLY_V:8.2f}%" for net in ("VDD", "VSS"))
        print(line)
    if drops:
        print("worst " + ", ".join(f"{net} {100 * drops[net][1] / SUPPLY_V:.2f}%" for net in ("VDD", "VSS")))


if __name__ == "__main__":
    main()
