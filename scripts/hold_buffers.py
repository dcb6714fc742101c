#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py    Hold buffers of a netlist counted by path class
# =============================================================================

import argparse
import collections
import re
import sys

BUFFER_CELLS = ("BUF", "HB")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
MEMORY_CELL = "fakeregfile"
CLASSES = ("input port", "scan shift", "functional", "output port", "scan enable", "memory input")


def fail(message):
    print(f"hold buffers: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    header = text.find(");")
    if not re.search(r"^\s*module\s", text, re.M) or header < 0:
        fail(f"{path} holds no module")

    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);", text, re.M):
        high, low, name = match.group(2), match.group(3), match.group(4)
        if high is None:
            ports.add(name)
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports.add(f"{name}[{bit}]")
    if not ports:
        fail(f"{path} declares no port")

    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    body = text[header + 2:]
    for match in re.finditer(r"^\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.group(1), match.group(2).replace("\\", ""), match.group(3)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\(([^()]*?)\)", pins):
            value = value.strip().replace("\\", "")
            # A bus pin takes a concatenation, one net a bit.
            nets = [net.strip() for net in value.strip("{}").split(",")] if value.startswith("{") else [value]
            connections[pin] = nets[0]
            for net in nets:
                if not net or net.startswith(("1'b", "0'b")):
                    continue
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        cells[name] = (master, connections)
    if not cells:
        fail(f"{path} holds no instance")
    return ports, cells, drivers, loads


# -----------------------------------------------------------------------------
# Path tracing
# -----------------------------------------------------------------------------

def is_buffer(cells, name):
    return cells[name][0].startswith(BUFFER_CELLS)


def source(net, ports, cells, drivers):
    """Port or cell that drives a net, through buffers"""
    for _ in range(256):
        if net in ports:
            return "port", net
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        if not is_buffer(cells, name):
            return "cell", name
        net = cells[name][1]["A"]
    fail(f"net {net} runs through more than 256 buffers")


def end_loads(net, ports, cells, loads):
    """Pins and output ports that a net reaches, through buffers"""
    found = []
    front = [net]
    while front:
        net = front.pop()
        if net in ports:
            found.append(("port", net))
        for name, pin in loads.get(net, []):
            if is_buffer(cells, name):
                front.append(cells[name][1]["Y"])
            else:
                found.append((name, pin))
    return found


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def classify(name, ports, cells, drivers, loads):
    connections = cells[name][1]
    if "A" not in connections or "Y" not in connections:
        fail(f"hold buffer {name} ({cells[name][0]}) lacks pin A or Y")
    kind, origin = source(connections["A"], ports, cells, drivers)
    ends = end_loads(connections["Y"], ports, cells, loads)
    if not ends:
        fail(f"hold buffer {name} drives nothing")
    if kind == "port":
        if origin == "scan_en":
            return "scan enable", origin
        return "input port", port_group(origin)
    if any(cell == "port" for cell, pin in ends):
        return "output port", None
    if any(cells[cell][0].startswith(MEMORY_CELL) for cell, pin in ends):
        return "memory input", None
    if all(pin == "SI" for cell, pin in ends) and cells[origin][0].startswith(("SDF", "DLL")):
        return "scan shift", None
    return "functional", register_group(origin)


def register_group(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", name))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist by path class.")
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold buffers")
    parser.add_argument("--sources", type=int, default=5, help="launching register groups listed for functional paths")
    args = parser.parse_args()

    ports, cells, drivers, loads = read_netlist(args.netlist)
    holds = [name for name in cells if name.startswith(args.prefix)]
    for name in holds:
        if not is_buffer(cells, name):
            fail(f"{name} is a {cells[name][0]}, not a buffer")

    by_class = collections.Counter()
    by_port = collections.Counter()
    by_source = collections.Counter()
    for name in holds:
        kind, group = classify(name, ports, cells, drivers, loads)
        by_class[kind] += 1
        if kind == "functional":
            by_source[group] += 1
        elif group:
            by_port[group] += 1

    # Shift paths that carry a hold buffer, from a scan flop's QN to the next SI
    shift_paths = 0
    for name, (master, connections) in cells.items():
        if not master.startswith("SDF") or "SI" not in connections:
            continue
        net = connections["SI"]
        buffered = False
        while net in drivers and is_buffer(cells, drivers[net][0]):
            buffered |= drivers[net][0].startswith(args.prefix)
            net = cells[drivers[net][0]][1]["A"]
        if buffered and net in drivers and cells[drivers[net][0]][0].startswith("SDF"):
            shift_paths += 1

    placed = sum(1 for master, _ in cells.values() if not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    print(f"netlist       {args.netlist}")
    print(f"cells         {placed} without taps, fill and decaps")
    print(f"hold buffers  {len(holds)}")
    print()
    print(f"{'class':<16} {'buffers':>8}")
    for kind in CLASSES:
        print(f"{kind:<16} {by_class[kind]:>8}")
    print(f"{'shift paths':<16} {shift_paths:>8}   with a hold buffer")
    print()
    print(f"{'input port':<16} {'buffers':>8}")
    for group, count in sorted(by_port.items(), key=lambda item: (-item[1], item[0])):
        print(f"{group:<16} {count:>8}")
    print()
    print(f"{'functional, from':<50} {'buffers':>8}")
    for group, count in sorted(by_source.items(), key=lambda item: (-item[1], item[0]))[:args.sources]:
        print(f"{group:<50} {count:>8}")


if __name__ == "__main__":
    main()
