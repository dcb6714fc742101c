#!/usr/bin/env python3
# =============================================================================
# check_handoff.py    Hand-off views against the RTL, outline and constraints
# =============================================================================

import argparse
import filecmp
import os
import re
import shlex
import struct
import subprocess
import sys
import tomllib
import zlib

ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]
PIN_LAYERS = {"M4", "M5"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
POSITION_TOLERANCE_UM = 0.001
SLACK_TOLERANCE_PS = 0.01
SESSION_TIMEOUT_S = 1800

# Commands of standard SDC, and those that may stand inside brackets
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_OBJECT_COMMANDS = {"all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
                       "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins",
                       "get_ports", "list"}


def bits(name, msb, lsb):
    """Return the bit names of a port, or the name itself for a scalar."""
    if msb is None:
        return [name]
    low, high = sorted((msb, lsb))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def listing(names, limit=6):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare_ports(found, expected):
    """Return an empty string if both port maps agree, else what differs."""
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    turned = {name for name in set(found) & set(expected) if found[name] != expected[name]}
    faults = []
    if missing:
        faults.append(f"{len(missing)} missing ({listing(missing)})")
    if extra:
        faults.append(f"{len(extra)} not in the RTL ({listing(extra)})")
    if turned:
        faults.append(f"{len(turned)} with another direction ({listing(turned)})")
    return ", ".join(faults)


# -----------------------------------------------------------------------------
# RTL and netlist ports
# -----------------------------------------------------------------------------

def closing_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def read_rtl_ports(path, top):
    """Return {bit: direction} of the top module's ANSI port list."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not match:
        raise ValueError(f"no module {top}")
    position = match.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = closing_parenthesis(text, position + parameters.end() - 1) + 1
    opening = text.index("(", position)
    port_list = text[opening + 1:closing_parenthesis(text, opening)]

    ports = {}
    direction = None
    width = (None, None)
    for entry in port_list.split(","):
        declaration = re.match(
            r"\s*(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:signed\s+)?"
            r"(?:\[([^\]:]+):([^\]]+)\]\s*)?([A-Za-z_]\w*)\s*$", entry)
        if not declaration:
            raise ValueError(f"can't read the port declaration '{entry.strip()}'")
        if declaration.group(1):
            direction = declaration.group(1)
            width = (declaration.group(2), declaration.group(3))
        elif declaration.group(2):
            width = (declaration.group(2), declaration.group(3))
        if direction is None:
            raise ValueError(f"port {declaration.group(4)} has no direction")
        if width[0] is None:
            msb = lsb = None
        elif width[0].strip().isdigit() and width[1].strip().isdigit():
            msb, lsb = int(width[0]), int(width[1])
        else:
            raise ValueError(f"the range of {declaration.group(4)} is not a number")
        for name in bits(declaration.group(4), msb, lsb):
            ports[name] = direction
    return ports


def read_netlist_ports(path, top):
    """Return {bit: direction} of the top module of a structural netlist."""
    with open(path) as file:
        text = file.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError(f"no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), flags=re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    return ports


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

def read_def_outline(path):
    """Return the DIEAREA polygon of a DEF in microns."""
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                if not units:
                    raise ValueError("DIEAREA before the units")
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [(x / units, y / units) for x, y in zip(values[0::2], values[1::2])]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                return points
            if re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    raise ValueError("no DIEAREA before the components")


def slab_rectangles(points):
    """Cut a rectilinear polygon into rectangles along horizontal slabs."""
    heights = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges
                           if x1 == x2 and (middle - y1) * (middle - y2) < 0)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def notch_rectangles(points):
    """Rectangles of the bounding box that lie outside the polygon, slab by slab."""
    x_min, _, x_max, _ = bounding_box(points)
    slabs = {}
    for left, low, right, high in slab_rectangles(points):
        slabs.setdefault((low, high), []).append((left, right))
    notch = []
    for (low, high), inside in sorted(slabs.items()):
        position = x_min
        for start, end in sorted(inside):
            if start > position:
                notch.append((position, low, start, high))
            position = max(position, end)
        if position < x_max:
            notch.append((position, low, x_max, high))
    return notch


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > POSITION_TOLERANCE_UM and
            min(first[3], second[3]) - max(first[1], second[1]) > POSITION_TOLERANCE_UM)


def covers(shapes, region):
    """True if the union of the rectangles covers every rectangle of the region."""
    for left, low, right, high in region:
        heights = sorted({low, high} | {y for shape in shapes for y in (shape[1], shape[3]) if low < y < high})
        for bottom, top in zip(heights, heights[1:]):
            spans = sorted((shape[0], shape[2]) for shape in shapes
                           if shape[1] <= bottom + POSITION_TOLERANCE_UM and shape[3] >= top - POSITION_TOLERANCE_UM)
            position = left
            for start, end in spans:
                if start > position + POSITION_TOLERANCE_UM:
                    break
                position = max(position, end)
            if position < right - POSITION_TOLERANCE_UM:
                return False
    return True


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef_macro(path):
    """Return {name, class, size, pins, obstructions} of the first macro of a LEF."""
    with open(path) as file:
        tokens = re.sub(r"#[^\n]*", " ", file.read()).split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes():
        nonlocal position
        found = []
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if words[0] == "RECT":
                    found.append((layer, tuple(numbers[-4:])))
                else:
                    polygon = list(zip(numbers[0::2], numbers[1::2]))
                    found.extend((layer, rectangle) for rectangle in slab_rectangles(polygon))
        position += 1
        return found

    while tokens[position] != "MACRO":
        position += 1
    macro = {"name": tokens[position + 1], "class": None, "size": None, "pins": {}, "obstructions": []}
    position += 2
    while not (tokens[position] == "END" and tokens[position + 1] == macro["name"]):
        keyword = tokens[position]
        if keyword == "PIN":
            name = tokens[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    pin["shapes"].extend(shapes())
                else:
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1].lower()
                    elif words[0] == "USE":
                        pin["use"] = words[1]
            position += 2
            macro["pins"][name.replace("\\", "")] = pin
        elif keyword == "OBS":
            position += 1
            macro["obstructions"].extend(shapes())
        else:
            words = statement()
            if words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
    return macro


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[^\s(){}:;,"]+|[(){}:;,]')


def read_liberty(path):
    """Return the library as nested groups: (type, arguments, attributes, groups)."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")
        return attributes, groups

    if tokens[0] != "library":
        raise ValueError("no library group")
    position = tokens.index("{") + 1
    attributes, groups = group_body()
    return ("library", [], attributes, groups)


def liberty_cell(library, name):
    for kind, arguments, attributes, groups in library[3]:
        if kind == "cell" and arguments and arguments[0] == name:
            return attributes, groups
    raise ValueError(f"no cell {name}")


def liberty_pins(library, cell_groups):
    """Return {bit: (direction, pin group)} of a cell, buses expanded."""
    types = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "type" and arguments:
            types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = {}

    def add(name, attributes, group, width=None):
        direction = attributes.get("direction")
        range_match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if range_match:
            names = bits(range_match.group(1), int(range_match.group(2)), int(range_match.group(3)))
        elif width is not None:
            names = bits(name, *width)
        else:
            names = [name]
        for bit in names:
            pins[bit] = (direction, group)

    for kind, arguments, attributes, groups in cell_groups:
        if kind == "pin":
            for name in arguments:
                add(name, attributes, (kind, arguments, attributes, groups))
        elif kind == "bus":
            inner = [group for group in groups if group[0] == "pin"]
            for pin in inner:
                merged = dict(attributes)
                merged.update(pin[2])
                for name in pin[1]:
                    add(name, merged, pin)
            if not inner:
                add(arguments[0], attributes, (kind, arguments, attributes, groups),
                    types.get(attributes.get("bus_type")))
    return pins


def clock_to_output(pin_group):
    """The latest first entry of the pin's clock-edge delay tables, or None."""
    latest = None
    for kind, _, attributes, tables in pin_group[3]:
        if kind != "timing" or attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table_kind, _, table_attributes, _ in tables:
            if table_kind in ("cell_rise", "cell_fall") and "values" in table_attributes:
                first = float(table_attributes["values"][0].split(",")[0])
                latest = first if latest is None else max(latest, first)
    return latest


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

def read_spef_ports(path):
    """Return the design name, {port: direction} and the ports of the nets' connections."""
    design = None
    names = {}
    ports = {}
    connected = set()
    section = None
    with open(path) as file:
        for line in file:
            if section is None and not line.startswith("*"):
                continue
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 2:
                if keyword == "*P":
                    connected.add(names.get(words[1], words[1]).replace("\\", ""))
            elif keyword.startswith("*") and not re.match(r"^\*\d+$", keyword):
                section = keyword if keyword in ("*NAME_MAP", "*PORTS", "*CONN") else None
            elif section == "*NAME_MAP" and len(words) >= 2:
                names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(keyword, keyword).replace("\\", "")] = SPEF_DIRECTIONS.get(words[1])
    return design, ports, connected


# -----------------------------------------------------------------------------
# Sign-off configuration
# -----------------------------------------------------------------------------

def read_configuration(path):
    """Return a sign-off configuration with the tables of its included files added."""
    with open(path, "rb") as file:
        configuration = tomllib.load(file)
    includes = configuration.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        stack = [(configuration, read_configuration(include))]
        while stack:
            into, extra = stack.pop()
            for key, value in extra.items():
                if isinstance(value, dict) and isinstance(into.get(key), dict):
                    stack.append((into[key], value))
                else:
                    into[key] = value
    return configuration


# -----------------------------------------------------------------------------
# SDC
# -----------------------------------------------------------------------------

def sdc_commands(path):
    """Return (line number, text) of each command of an SDC, with continued lines and open braces joined."""
    commands = []
    start = None
    text = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if start is None:
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                start = number
            text += " " + line.rstrip("\\")
            if not line.endswith("\\") and text.count("{") <= text.count("}"):
                commands.append((start, text.strip()))
                start = None
                text = ""
    if start is not None:
        commands.append((start, text.strip()))
    return commands


def sdc_faults(commands):
    """Return the words that take commands outside plain SDC, and how many commands hold one."""
    found = set()
    count = 0
    for _, text in commands:
        words = set()
        plain = re.sub(r"\{[^{}]*\}", "{}", text)
        name = plain.split()[0]
        if name not in SDC_COMMANDS:
            words.add(name)
        if "$" in plain:
            words.add("variables")
        words.update(inner for inner in re.findall(r"\[\s*([^\s\]]+)", plain) if inner not in SDC_OBJECT_COMMANDS)
        if re.match(r"set_(input|output)_delay\b", name) and "-reference_pin" in plain:
            words.add("-reference_pin")
        if words:
            count += 1
            found |= words
    return found, count


def run_sdc_session(arguments, environment, log):
    """Run the constraint session and return its output, or raise OSError with the reason."""
    command = shlex.split(arguments.timing_tool) + [arguments.sdc_script]
    if not command[:-1]:
        raise OSError("no timing tool given")
    try:
        completed = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True,
                                   text=True, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise OSError(f"the session took over {SESSION_TIMEOUT_S} s")
    with open(log, "w") as file:
        file.write(completed.stdout + completed.stderr)
    if completed.returncode != 0:
        raise OSError(f"the session exited with {completed.returncode} (log {log})")
    if "check-sdc: done" not in completed.stdout:
        raise OSError(f"the session ended early (log {log})")
    return completed.stdout


def parse_sdc_session(output):
    """Return the messages of the hand-off SDC's reading, and per set of constraints the figures and
    the items without a constraint."""
    reading = output.split("check-sdc: reading", 1)[1].split("check-sdc: read\n", 1)[0]
    messages = [line.strip() for line in reading.splitlines()
                if re.match(r"\s*(\[(WARNING|ERROR)|(Warning|Error)\b)", line)]
    figures = {"handoff": {}, "project": {}}
    unconstrained = {"handoff": {}, "project": {}}
    for line in output.splitlines():
        found = re.match(r"measure (handoff|project) (endpoints|inputs|outputs) (\d+) worst (\S+)$", line)
        if found:
            label, kind, count, worst = found.groups()
            figures[label][kind] = (int(count), None if worst == "none" else float(worst))
        found = re.match(r"unconstrained (handoff|project) \{(.*?)\} (\S+) \{(.*?)\}$", line)
        if found:
            label, kind, name, reason = found.groups()
            unconstrained[label][name] = reason
    for label in figures:
        if set(figures[label]) != {"endpoints", "inputs", "outputs"}:
            raise ValueError(f"no figures for the {label} constraints")
    return messages, figures, unconstrained


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def report_figure(text, name):
    found = re.search(rf"^{re.escape(name)}\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s*$", text, flags=re.M)
    if not found:
        raise ValueError(f"no '{name}'")
    return float(found.group(1)) if found.group(2) is None else (float(found.group(1)), float(found.group(2)))


def read_png(path):
    """Return the width and height of a PNG whose chunks and pixel data are whole."""
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError("no PNG signature")
    position = 8
    chunks = []
    while True:
        if position + 8 > len(data):
            raise ValueError("cut short, no IEND")
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        check = data[position + 8 + length:position + 12 + length]
        if len(body) != length or len(check) != 4:
            raise ValueError(f"cut short in chunk {kind.decode(errors='replace')}")
        if struct.unpack(">I", check)[0] != zlib.crc32(kind + body):
            raise ValueError(f"bad checksum in chunk {kind.decode(errors='replace')}")
        chunks.append((kind, body))
        position += 12 + length
        if kind == b"IEND":
            break
    if chunks[0][0] != b"IHDR":
        raise ValueError("no header chunk first")
    width, height, depth, color = struct.unpack(">IIBB", chunks[0][1][:10])
    channels = {0: 1, 2: 3, 3: 1, 4: 2, 6: 4}.get(color)
    if not width or not height or channels is None or depth != 8:
        raise ValueError(f"header {width} x {height}, depth {depth}, color type {color}")
    try:
        pixels = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    except zlib.error as error:
        raise ValueError(f"pixel data ({error})")
    if len(pixels) != height * (1 + width * channels):
        raise ValueError(f"{len(pixels)} bytes of pixel data for {width} x {height}")
    return width, height


# -----------------------------------------------------------------------------
# Pins by edge and order
# -----------------------------------------------------------------------------

# Edges of the pin order file and the coordinate along each
EDGE_AXES = {"west": 1, "east": 1, "notch_x": 1, "south": 0, "north": 0, "notch_y": 0}


def outline_edges(points):
    """Return (name, axis along the edge, position across it, low, high) of each edge of the outline.

    An edge on the bounding box is named by its side, one inside it is the
    notch's: notch_x if vertical, notch_y if horizontal."""
    x_min, y_min, x_max, y_max = bounding_box(points)
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            name = "west" if x1 == x_min else "east" if x1 == x_max else "notch_x"
            edges.append((name, 1, x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            name = "south" if y1 == y_min else "north" if y1 == y_max else "notch_y"
            edges.append((name, 0, y1, min(x1, x2), max(x1, x2)))
    return edges


def notch_corners(points):
    """Corners of the bounding box that the notch takes, by compass name."""
    x_min, y_min, x_max, y_max = bounding_box(points)
    corners = set()
    for left, low, right, high in notch_rectangles(points):
        vertical = "north" if abs(high - y_max) < POSITION_TOLERANCE_UM else \
            "south" if abs(low - y_min) < POSITION_TOLERANCE_UM else ""
        horizontal = "east" if abs(right - x_max) < POSITION_TOLERANCE_UM else \
            "west" if abs(left - x_min) < POSITION_TOLERANCE_UM else ""
        if vertical and horizontal:
            corners.add(vertical + horizontal)
    return sorted(corners)


def lef_pin_places(macro, outline):
    """Return {signal pin: (edge, layers, position along the edge)} and the pins on no edge or on several."""
    edges = outline_edges(outline)
    places = {}
    stray = set()
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_PINS.values():
            continue
        found = set()
        centres = []
        for layer, shape in pin["shapes"]:
            for edge, axis, position, low, high in edges:
                across = 1 - axis
                if shape[across] - POSITION_TOLERANCE_UM <= position <= shape[across + 2] + POSITION_TOLERANCE_UM and \
                        low - POSITION_TOLERANCE_UM <= shape[axis] and shape[axis + 2] <= high + POSITION_TOLERANCE_UM:
                    found.add(edge)
                    centres.append((shape[axis] + shape[axis + 2]) / 2)
        if len(found) != 1:
            stray.add(name)
            continue
        layers = "/".join(sorted({layer for layer, _ in pin["shapes"]}))
        places[name] = (found.pop(), layers, sum(centres) / len(centres))
    return places, stray


def on_shape(layer, x, y, shapes):
    """True if the point lies on one of the (layer, rectangle) shapes, edges included."""
    return any(shape_layer == layer and
               shape[0] - POSITION_TOLERANCE_UM <= x <= shape[2] + POSITION_TOLERANCE_UM and
               shape[1] - POSITION_TOLERANCE_UM <= y <= shape[3] + POSITION_TOLERANCE_UM
               for shape_layer, shape in shapes)


def read_pin_order(path):
    """Return {port: (edge, layer, position along the edge)} of a pin order file."""
    with open(path) as file:
        rows = [line.strip().split(",") for line in file if line.strip()]
    if not rows or rows[0] != ["port", "edge", "layer", "x_um", "y_um"]:
        raise ValueError(f"columns {','.join(rows[0]) if rows else 'none'}")
    places = {}
    for port, edge, layer, x, y in rows[1:]:
        if edge not in EDGE_AXES:
            raise ValueError(f"{port} on edge {edge}")
        if port in places:
            raise ValueError(f"{port} listed twice")
        places[port] = (edge, layer, (float(x), float(y))[EDGE_AXES[edge]])
    return places


def edge_orders(places):
    orders = {}
    for name, (edge, _, position) in places.items():
        orders.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in orders.items()}


def compare_order(places, before, label):
    """Return the faults of pins placed otherwise than in the previous release: names, edges, layers and order."""
    faults = []
    missing, extra = set(before) - set(places), set(places) - set(before)
    common = set(places) & set(before)
    if missing:
        faults.append(f"{len(missing)} of {label}'s missing ({listing(missing)})")
    if extra:
        faults.append(f"{len(extra)} not in {label} ({listing(extra)})")
    for index, kind in ((0, "edge"), (1, "layer")):
        changed = sorted(name for name in common if places[name][index] != before[name][index])
        if changed:
            faults.append(f"{len(changed)} on another {kind} than in {label} ("
                          + ", ".join(f"{name}: {places[name][index]}, in {label} {before[name][index]}"
                                      for name in changed[:3]) + (", ..." if len(changed) > 3 else "") + ")")
    orders, previous_orders = edge_orders(places), edge_orders(before)
    for edge in sorted(orders):
        mine = [name for name in orders[edge] if name in common and before[name][0] == edge]
        theirs = [name for name in previous_orders.get(edge, []) if name in common and places[name][0] == edge]
        differing = [index for index, (first, second) in enumerate(zip(mine, theirs)) if first != second]
        if differing:
            first = differing[0]
            faults.append(f"order along {edge} differs from {label} at {len(differing)} of {len(mine)} places "
                          f"(place {first + 1}: {mine[first]}, in {label} {theirs[first]})")
    return faults


def edge_summary(places):
    counts = {}
    for edge, layers, _ in places.values():
        counts.setdefault(edge, {}).setdefault(layers, 0)
        counts[edge][layers] += 1
    return ", ".join(f"{sum(layers.values())} on {edge} ({'/'.join(sorted(layers))})"
                     for edge, layers in sorted(counts.items(), key=lambda item: -sum(item[1].values())))


def compare_by_order(argv):
    """Compare a release laid out anew with the previous release: pins by name, direction, layer, edge and
    order, the outline and obstructions by the release's own DEF, the supply pins by its own feed points."""
    parser = argparse.ArgumentParser(prog="check_handoff.py order")
    parser.add_argument("--views", required=True, help="hand-off folder of the release")
    parser.add_argument("--previous-views", required=True, help="hand-off folder of the previous release")
    parser.add_argument("--release", required=True)
    parser.add_argument("--previous", required=True, help="name of the previous release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release, for its outline")
    parser.add_argument("--previous-def", required=True, help="routed DEF of the previous release")
    parser.add_argument("--feed-points", required=True, help="the release's own feed points")
    arguments = parser.parse_args(argv)

    results = []

    def result(ok, name, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")

    label = arguments.previous
    lef, previous_lef = (os.path.join(folder, f"{arguments.top}.lef")
                         for folder in (arguments.views, arguments.previous_views))
    print(f"Release {arguments.release} against {label} by pin order: {lef} and {previous_lef}")

    # Abstracts and outlines
    items = ["LEF outline", "LEF pins", "LEF supply pins", "LEF obstructions"]
    try:
        outline = read_def_outline(arguments.def_path)
        previous_outline = read_def_outline(arguments.previous_def)
        macro = read_lef_macro(lef)
        previous = read_lef_macro(previous_lef)
        feed_points = read_configuration(arguments.feed_points).get("power", {}).get("sources", {})
        if not feed_points:
            raise ValueError(f"no feed points in {arguments.feed_points}")
    except (OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        for name in items:
            result(False, name, f"can't be compared ({error})")
    else:
        # Outline
        faults = []
        box, previous_box = bounding_box(outline), bounding_box(previous_outline)
        size = macro["size"] or (0.0, 0.0)
        if abs(size[0] - (box[2] - box[0])) > POSITION_TOLERANCE_UM or \
                abs(size[1] - (box[3] - box[1])) > POSITION_TOLERANCE_UM:
            faults.append(f"SIZE {size[0]:.3f} x {size[1]:.3f} um, the DEF's box "
                          f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")
        edges = sorted({edge[0] for edge in outline_edges(outline)})
        previous_edges = sorted({edge[0] for edge in outline_edges(previous_outline)})
        if edges != previous_edges:
            faults.append(f"edges {', '.join(edges)}, in {label} {', '.join(previous_edges)}")
        corners, previous_corners = notch_corners(outline), notch_corners(previous_outline)
        if corners != previous_corners:
            faults.append(f"notch at {', '.join(corners) or 'no corner'}, in {label} "
                          f"{', '.join(previous_corners) or 'no corner'}")

        def shape(points, box):
            notch = notch_rectangles(points)
            area = sum((right - left) * (high - low) for left, low, right, high in slab_rectangles(points))
            return (f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um with a notch of "
                    + ", ".join(f"{right - left:.3f} x {high - low:.3f} um" for left, low, right, high in notch)
                    + f", {area:.0f} um2"), area

        (text, area), (previous_text, previous_area) = shape(outline, box), shape(previous_outline, previous_box)
        result(not faults, "LEF outline", "; ".join(faults) or
               f"LEF size and die of the DEF, {text}, notch at the {', '.join(corners)} as in {label}, "
               f"{area / previous_area:.1%} of {label}'s {previous_text}")

        # Signal pins by edge and order
        places, stray = lef_pin_places(macro, outline)
        previous_places, previous_stray = lef_pin_places(previous, previous_outline)
        faults = compare_order(places, previous_places, label)
        for pins, name in ((stray, arguments.release), (previous_stray, label)):
            if pins:
                faults.insert(0, f"{len(pins)} on no edge or on several of {name}'s outline ({listing(pins)})")
        turned = sorted(name for name in set(places) & set(previous_places)
                        if (macro["pins"][name]["direction"], macro["pins"][name]["use"]) !=
                        (previous["pins"][name]["direction"], previous["pins"][name]["use"]))
        if turned:
            faults.append(f"{len(turned)} with another direction or use than in {label} ({listing(turned)})")
        result(not faults, "LEF pins", "; ".join(faults) or
               f"{len(places)} signal pins by name, direction, use, layer, edge and order as in {label}: "
               + edge_summary(places))

        # Supply pins on the release's own feed points
        faults = []
        figures = []
        for rail, points in feed_points.items():
            pin = macro["pins"].get(rail)
            before = previous["pins"].get(rail)
            if pin is None or pin["use"] not in SUPPLY_PINS.values():
                faults.append(f"no supply pin {rail}")
                continue
            if before is None or (pin["direction"], pin["use"]) != (before["direction"], before["use"]):
                faults.append(f"{rail} has another direction or use than in {label}")
            others = {other: other_pin["shapes"] for other, other_pin in macro["pins"].items()
                      if other != rail and other_pin["use"] in SUPPLY_PINS.values()}
            off = [f"{x:.3f} {y:.3f}" for layer, x, y in points if not on_shape(layer, x, y, pin["shapes"])]
            shorted = [f"{x:.3f} {y:.3f} on {'/'.join(sorted(touched))}" for layer, x, y in points
                       for touched in [{other for other, shapes in others.items() if on_shape(layer, x, y, shapes)}]
                       if touched]
            layers = "/".join(sorted({layer for layer, _, _ in points}))
            if off:
                faults.append(f"{len(off)} of {len(points)} {rail} feed points on no {layers} shape of {rail} "
                              f"in {arguments.release} ({listing(off)})")
            if shorted:
                faults.append(f"{len(shorted)} of {len(points)} {rail} feed points on a shape of another supply "
                              f"pin in {arguments.release} ({listing(shorted, 3)})")
            widths = sorted({round(min(rectangle[2] - rectangle[0], rectangle[3] - rectangle[1]), 3)
                             for layer, rectangle in pin["shapes"] if layer in layers.split("/")})
            figures.append(f"{len(points)} {rail} on {len(pin['shapes'])} shapes "
                           f"({layers} widths {', '.join(f'{width:.3f}' for width in widths)} um)")
        result(not faults, "LEF supply pins", "; ".join(faults) or
               f"every feed point of {arguments.feed_points} on a shape of its own pin and on none of the "
               f"other, pins as in {label}: " + ", ".join(figures))

        # Obstructions over the release's own L
        faults = []
        body = slab_rectangles(outline)
        notch = notch_rectangles(outline)
        layers = sorted({layer for layer, _ in macro["obstructions"]})
        previous_layers = sorted({layer for layer, _ in previous["obstructions"]})
        if set(previous_layers) - set(layers):
            faults.append(f"no obstruction on {', '.join(sorted(set(previous_layers) - set(layers)))}, "
                          f"which {label} obstructs")
        if set(layers) - set(previous_layers):
            faults.append(f"obstructions on {', '.join(sorted(set(layers) - set(previous_layers)))}, "
                          f"which {label} leaves free")
        open_layers = [layer for layer in layers
                       if not covers([shape for name, shape in macro["obstructions"] if name == layer], body)]
        beyond = sorted({layer for layer, shape in macro["obstructions"]
                         if any(overlap(shape, part) for part in notch) or
                         shape[0] < box[0] - POSITION_TOLERANCE_UM or shape[1] < box[1] - POSITION_TOLERANCE_UM or
                         shape[2] > box[2] + POSITION_TOLERANCE_UM or shape[3] > box[3] + POSITION_TOLERANCE_UM})
        if open_layers:
            faults.append(f"the L of the DEF outline open on {', '.join(open_layers)}")
        if beyond:
            faults.append(f"obstructions outside the L of the DEF outline on {', '.join(beyond)}")
        result(not faults, "LEF obstructions", "; ".join(faults) or
               f"{len(macro['obstructions'])} shapes on {len(layers)} layers, the layers of {label}, each "
               f"covering the L of the DEF outline and nothing outside it")

    # Pin order files
    try:
        places = read_pin_order(os.path.join(arguments.views, f"{arguments.top}_pin_order.csv"))
        previous_places = read_pin_order(os.path.join(arguments.previous_views, f"{arguments.top}_pin_order.csv"))
    except (OSError, ValueError) as error:
        result(False, "pin order", f"can't be compared ({error})")
    else:
        faults = compare_order(places, previous_places, label)
        result(not faults, "pin order", "; ".join(faults) or
               f"{len(places)} ports by edge, layer and order as in {label}: {edge_summary(places)}")

    # Liberty pins per corner
    for corner in arguments.corners:
        name = f"Liberty {corner} pins"
        try:
            found = []
            for folder in (arguments.views, arguments.previous_views):
                library = read_liberty(os.path.join(folder, f"{arguments.top}_{corner}.lib"))
                pins = liberty_pins(library, liberty_cell(library, arguments.top)[1])
                found.append({pin: direction for pin, (direction, _) in pins.items()})
        except (OSError, ValueError, IndexError, KeyError) as error:
            result(False, name, f"can't be compared ({error})")
            continue
        pins, before = found
        faults = []
        if set(before) - set(pins):
            faults.append(f"{len(set(before) - set(pins))} of {label}'s missing ({listing(set(before) - set(pins))})")
        if set(pins) - set(before):
            faults.append(f"{len(set(pins) - set(before))} not in {label} ({listing(set(pins) - set(before))})")
        turned = {pin for pin in set(pins) & set(before) if pins[pin] != before[pin]}
        if turned:
            faults.append(f"{len(turned)} with another direction ({listing(turned)})")
        if not pins:
            faults.append("no pin")
        result(not faults, name, "; ".join(faults) or f"{len(pins)} pins, names and directions as in {label}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the outline")
    parser.add_argument("--constraints", required=True, help="folder of the mode SDC files")
    parser.add_argument("--corners", nargs="+", required=True, help="corners, slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--rails", nargs="+", required=True, help="supply nets")
    parser.add_argument("--database", required=True, help="routed database that the views are written from")
    parser.add_argument("--signoff-config", required=True, help="sign-off configuration, for the feed points")
    parser.add_argument("--stack-script", required=True, help="the project's stack script")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--setup-libraries", nargs="+", required=True, help="cell libraries of the setup corner")
    parser.add_argument("--hold-libraries", nargs="+", required=True, help="cell libraries of the hold corner")
    parser.add_argument("--timing-tool", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--sdc-script", required=True, help="session that reads a hand-off SDC")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    arguments = parser.parse_args()

    results = []

    def result(ok, name, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")

    def view(suffix):
        return os.path.join(arguments.views, arguments.top + suffix)

    gds = view(".gds")
    lef = view(".lef")
    netlist = view(".v")
    libraries = {corner: view(f"_{corner}.lib") for corner in arguments.corners}
    parasitics = {corner: view(f"_{corner}.spef") for corner in arguments.corners}
    constraints = {mode: view(f"_{mode}.sdc") for mode in arguments.modes}
    pin_order = view("_pin_order.csv")
    database = view(".odb")
    stack_script = os.path.join(arguments.views, os.path.basename(arguments.stack_script))
    timing_reports = {(mode, check, corner): view(f"_{mode}_{check}_{corner}.rpt") for mode in arguments.modes
                      for check, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner))}
    ir_reports = {rail: (view(f"_ir_{rail}.rpt"), view(f"_ir_{rail}.png")) for rail in arguments.rails}
    every_view = [database, gds, lef, netlist, *libraries.values(), *parasitics.values(), *constraints.values(),
                  pin_order, stack_script, *timing_reports.values(), *(path for pair in ir_reports.values() for path in pair)]

    # Files
    absent = [os.path.basename(path) for path in every_view
              if not os.path.isfile(path) or os.path.getsize(path) == 0]
    result(not absent, "files",
           f"missing or empty: {listing(absent)}" if absent else f"{len(every_view)} views present and non-empty")

    # Routed database
    if os.path.isfile(database) and os.path.isfile(arguments.database):
        same = filecmp.cmp(database, arguments.database, shallow=False)
        result(same, "routed database", f"{'equals' if same else 'differs from'} {arguments.database}"
               + (f", {os.path.getsize(database) / 1e6:.1f} MB" if same else ""))
    else:
        result(False, "routed database", f"{os.path.basename(database)} or {arguments.database} is missing")

    try:
        ports = read_rtl_ports(arguments.rtl, arguments.top)
        outline = read_def_outline(arguments.def_path)
        configuration = read_configuration(arguments.signoff_config)
        feed_points = configuration.get("power", {}).get("sources", {})
        if sorted(feed_points) != sorted(arguments.rails):
            raise ValueError(f"feed points for {', '.join(sorted(feed_points)) or 'no rail'}")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        result(False, "references", f"RTL ports, DEF outline or feed points can't be read ({error})")
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    box = bounding_box(outline)
    print(f"Top {arguments.top}: {len(ports)} port bits from {arguments.rtl}, "
          f"outline {len(outline)} vertices in {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")

    # GDS
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(gds)
        tops = [cell.name for cell in layout.top_cells()]
        result(tops == [arguments.top], "GDS", f"top cell {', '.join(tops) or 'none'}, {layout.cells()} cells")
    except (ImportError, OSError, RuntimeError) as error:
        result(False, "GDS", f"can't be read ({error})")

    # LEF abstract
    try:
        macro = read_lef_macro(lef)
    except (OSError, ValueError, IndexError) as error:
        macro = None
        for name in ("LEF macro", "LEF size", "LEF pins", "LEF supply pins", "LEF pin layers", "LEF outline"):
            result(False, name, f"can't be read ({error})")
    if macro:
        result(macro["name"] == arguments.top and macro["class"] == "BLOCK", "LEF macro",
               f"{macro['name']}, class {macro['class']}")

        width, height = box[2] - box[0], box[3] - box[1]
        size = macro["size"] or (0.0, 0.0)
        result(abs(size[0] - width) < POSITION_TOLERANCE_UM and abs(size[1] - height) < POSITION_TOLERANCE_UM,
               "LEF size", f"{size[0]:.3f} x {size[1]:.3f} um, bounding box {width:.3f} x {height:.3f} um")

        signal_pins = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = [name for name, use in SUPPLY_PINS.items()
                    if name not in macro["pins"] or macro["pins"][name]["use"] != use]
        fault = compare_ports(signal_pins, ports)
        if supplies:
            fault = ", ".join(filter(None, [fault, f"supply pins missing ({listing(supplies)})"]))
        result(not fault, "LEF pins", fault or f"{len(signal_pins)} signal pins equal the ports, with {', '.join(SUPPLY_PINS)}")

        # Every feed point on a shape of its rail's pin, on the feed point's layer
        faults = []
        for rail in arguments.rails:
            shapes = macro["pins"].get(rail, {}).get("shapes", [])
            off = [(layer, x, y) for layer, x, y in feed_points[rail]
                   if not any(shape_layer == layer and
                              shape[0] - POSITION_TOLERANCE_UM <= x <= shape[2] + POSITION_TOLERANCE_UM and
                              shape[1] - POSITION_TOLERANCE_UM <= y <= shape[3] + POSITION_TOLERANCE_UM
                              for shape_layer, shape in shapes)]
            if off:
                layers = "/".join(sorted({layer for layer, _, _ in off}))
                faults.append(f"{len(off)} of {len(feed_points[rail])} {rail} feed points on no {layers} shape "
                              f"of its pin ({listing(f'{x:.3f} {y:.3f}' for _, x, y in off)})")
        result(not faults, "LEF supply pins", "; ".join(faults) or ", ".join(
            f"{len(feed_points[rail])} {rail}" for rail in arguments.rails) + " feed points on shapes of their pins, "
            + ", ".join(f"{rail} {sum(1 for _ in macro['pins'].get(rail, {}).get('shapes', []))} shapes on "
                        + "/".join(sorted({layer for layer, _ in macro['pins'].get(rail, {}).get('shapes', [])}))
                        for rail in arguments.rails))

        layers = {}
        for name in signal_pins:
            for layer, _ in macro["pins"][name]["shapes"]:
                layers.setdefault(layer, set()).add(name)
        stray = {name for layer, names in layers.items() if layer not in PIN_LAYERS for name in names}
        unshaped = {name for name in signal_pins if not macro["pins"][name]["shapes"]}
        summary = ", ".join(f"{len(names)} on {layer}" for layer, names in sorted(layers.items()))
        result(not stray and not unshaped, "LEF pin layers",
               f"{summary}" + (f"; off {'/'.join(sorted(PIN_LAYERS))}: {listing(stray)}" if stray else "")
               + (f"; without shapes: {listing(unshaped)}" if unshaped else ""))

        body = slab_rectangles(outline)
        notch = notch_rectangles(outline)
        open_layers = [layer for layer in ROUTING_LAYERS
                       if not covers([shape for name, shape in macro["obstructions"] if name == layer], body)]
        in_notch = sorted({layer for layer, shape in macro["obstructions"] if any(overlap(shape, part) for part in notch)})
        pins_in_notch = sorted({name for name, pin in macro["pins"].items()
                                for _, shape in pin["shapes"] if any(overlap(shape, part) for part in notch)})
        faults = []
        if not notch:
            faults.append("the DEF outline has no notch")
        if open_layers:
            faults.append(f"L not fully obstructed on {', '.join(open_layers)}")
        if in_notch:
            faults.append(f"obstructions in the notch on {', '.join(in_notch)}")
        if pins_in_notch:
            faults.append(f"pins in the notch: {listing(pins_in_notch)}")
        result(not faults, "LEF outline",
               "; ".join(faults) or f"L obstructed on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}, notch "
               f"{notch[0][2] - notch[0][0]:.3f} x {notch[0][3] - notch[0][1]:.3f} um free")

    # Netlist
    try:
        fault = compare_ports(read_netlist_ports(netlist, arguments.top), ports)
        result(not fault, "netlist ports", fault or f"{len(ports)} port bits equal the RTL")
    except (OSError, ValueError) as error:
        result(False, "netlist ports", f"can't be read ({error})")

    # Liberty per corner
    delays = {}
    for corner, path in libraries.items():
        try:
            library = read_liberty(path)
            _, cell_groups = liberty_cell(library, arguments.top)
            pins = liberty_pins(library, cell_groups)
        except (OSError, ValueError, IndexError, KeyError) as error:
            result(False, f"Liberty {corner} pins", f"can't be read ({error})")
            continue
        fault = compare_ports({name: direction for name, (direction, _) in pins.items()}, ports)
        result(not fault, f"Liberty {corner} pins", fault or f"{len(pins)} pins equal the ports")
        delays[corner] = {name: clock_to_output(pins[name][1]) for name in outputs if name in pins}

    # Clock-to-output across the corners
    if len(delays) != len(arguments.corners):
        result(False, "clock-to-output", "a Liberty view can't be read")
    else:
        timed = {corner: {name for name, delay in found.items() if delay is not None} for corner, found in delays.items()}
        common = set.intersection(*timed.values())
        order = " > ".join(corner.upper() for corner in arguments.corners)
        unordered = sorted(name for name in common
                           if any(delays[slower][name] <= delays[faster][name]
                                  for slower, faster in zip(arguments.corners, arguments.corners[1:])))
        uneven = set.union(*timed.values()) - common
        untimed = set(outputs) - set.union(*timed.values())
        sample = (unordered or sorted(common) or [None])[0]
        example = "" if sample is None else f" ({sample}: " + ", ".join(
            f"{delays[corner][sample]:.1f}" for corner in arguments.corners) + " ps)"
        notes = f"; {len(untimed)} outputs without a clock arc ({listing(untimed)})" if untimed else ""
        if unordered or uneven or not common:
            detail = (f"{len(unordered)} of {len(common)} outputs not {order}{example}"
                      + (f"; clock arcs at some corners only: {listing(uneven)}" if uneven else ""))
            result(False, "clock-to-output", detail + notes)
        else:
            result(True, "clock-to-output", f"{order} at all {len(common)} outputs{example}{notes}")

    # SPEF per corner
    for corner, path in parasitics.items():
        try:
            design, spef_ports, connected = read_spef_ports(path)
        except OSError as error:
            result(False, f"SPEF {corner} ports", f"can't be read ({error})")
            continue
        faults = [fault for fault in (compare_ports(spef_ports, ports),) if fault]
        if design != arguments.top:
            faults.append(f"design {design}")
        unconnected = set(ports) - connected
        if unconnected:
            faults.append(f"{len(unconnected)} ports in no net ({listing(unconnected)})")
        result(not faults, f"SPEF {corner} ports",
               ", ".join(faults) or f"{len(spef_ports)} ports named and connected")

    # SDC per mode
    # Each is read in a fresh session with the hand-off netlist and SPEF and the
    # cell libraries, first alone, then with the project's constraints in its
    # place: at the setup corner for setup and at the hold corner for hold.
    session_folder = os.path.join(arguments.work, os.path.basename(os.path.abspath(arguments.views)))
    os.makedirs(session_folder, exist_ok=True)
    sides = ((arguments.setup_corner, "max", "setup", arguments.setup_libraries),
             (arguments.hold_corner, "min", "hold", arguments.hold_libraries))
    for mode, path in constraints.items():
        project = os.path.join(arguments.constraints, f"{mode}.sdc")
        try:
            commands = sdc_commands(path)
            found, count = sdc_faults(commands)
            result(not found and bool(commands), f"SDC {mode} standard",
                   f"{count} of {len(commands)} commands not plain SDC ({', '.join(sorted(found))})" if found
                   else f"{len(commands)} commands of standard SDC, port delays as numbers on their clocks")
        except (OSError, UnicodeDecodeError) as error:
            result(False, f"SDC {mode} standard", f"can't be read ({error})")

        sessions = {}
        try:
            for corner, side, check, cell_libraries in sides:
                log = os.path.join(session_folder, f"{mode}_{check}_{corner}.log")
                output = run_sdc_session(arguments, {
                    "CHECK_SIDE": side, "CHECK_THREADS": str(arguments.threads),
                    "CHECK_LIBS": " ".join(cell_libraries), "CHECK_NETLIST": netlist, "CHECK_TOP": arguments.top,
                    "CHECK_SPEF": parasitics[corner], "CHECK_SDC": path, "CHECK_CONSTRAINTS": project}, log)
                sessions[check] = (corner,) + parse_sdc_session(output)
        except (OSError, ValueError, IndexError, KeyError) as error:
            for name in ("reading", "constraints", "slack"):
                result(False, f"SDC {mode} {name}", f"can't be judged ({error})")
            continue

        messages = [f"{corner.upper()}: {message}" for corner, messages, _, _ in sessions.values()
                    for message in messages]
        result(not messages, f"SDC {mode} reading",
               f"{len(messages)} messages ({listing(messages, 3)})" if messages else
               "read at " + " and ".join(corner.upper() for corner, *_ in sessions.values())
               + " with no warning, so every command matched its objects")

        faults = []
        excepted = {}
        for corner, _, _, unconstrained in sessions.values():
            for name, reason in unconstrained["handoff"].items():
                if reason == "none":
                    faults.append(f"{name} at {corner.upper()}")
                elif unconstrained["project"].get(name) != reason:
                    faults.append(f"{name} ({reason}) at {corner.upper()}, not so with {project}")
                else:
                    excepted.setdefault(reason, set()).add(name)
        result(not faults, f"SDC {mode} constraints",
               f"{len(faults)} unconstrained ports or endpoints: {listing(faults, 4)}" if faults else
               "no unconstrained port or endpoint" + "".join(
                   f"; {reason}: {listing(names, 3)}" for reason, names in sorted(excepted.items())))

        faults = []
        details = []
        for check, (corner, _, figures, _) in sessions.items():
            handoff, reference = figures["handoff"], figures["project"]
            where = f"{check} at {corner.upper()}"
            for kind in ("endpoints", "inputs"):
                (count, worst), (reference_count, reference_worst) = handoff[kind], reference[kind]
                if count != reference_count or worst is None or reference_worst is None or \
                        abs(worst - reference_worst) > SLACK_TOLERANCE_PS:
                    faults.append(f"{where}: {kind} {count} worst {worst}, with {project} "
                                  f"{reference_count} worst {reference_worst}")
            (count, worst), (reference_count, reference_worst) = handoff["outputs"], reference["outputs"]
            if count != reference_count or worst is None or reference_worst is None or \
                    worst > reference_worst + SLACK_TOLERANCE_PS:
                faults.append(f"{where}: outputs {count} worst {worst}, with {project} "
                              f"{reference_count} worst {reference_worst}")
            else:
                details.append(f"{where} {handoff['endpoints'][1]:+.3f} ps over {handoff['endpoints'][0]} endpoints, "
                               f"inputs {handoff['inputs'][1]:+.3f}, outputs {worst:+.3f} "
                               f"({reference_worst - worst:.3f} below)")
        result(not faults, f"SDC {mode} slack", "; ".join(faults) if faults else
               f"as with {project}: " + "; ".join(details))

    # Stack script
    if os.path.isfile(stack_script) and os.path.isfile(arguments.stack_script):
        same = filecmp.cmp(stack_script, arguments.stack_script, shallow=False)
        result(same, "stack script", f"{'equals' if same else 'differs from'} {arguments.stack_script}")
    else:
        result(False, "stack script", f"{os.path.basename(stack_script)} or {arguments.stack_script} is missing")

    # Timing reports
    for (mode, check, corner), path in timing_reports.items():
        name = f"timing {mode} {check} {corner}"
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            result(False, name, f"can't be read ({error})")
            continue
        title = f"Timing report of {arguments.top}, mode {mode}, {check} at {corner.upper()}"
        if not text.startswith(title):
            result(False, name, f"does not begin '{title}'")
            continue
        summary = re.search(r"^==== Summary.*?\n(.*?)\n\n", text, flags=re.S | re.M)
        if not summary:
            result(False, name, "no summary")
            continue
        try:
            worst, wns, tns = (report_figure(summary.group(1), item) for item in ("Worst slack", "WNS", "TNS"))
            endpoints, violating = (int(report_figure(summary.group(1), item))
                                    for item in ("Endpoints", "Violating endpoints"))
        except ValueError as error:
            result(False, name, f"summary: {error}")
            continue
        slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, flags=re.M)]
        faults = []
        if not slacks:
            faults.append("no path")
        elif abs(min(slacks) - worst) > 0.0015:
            faults.append(f"worst path {min(slacks):+.3f} ps, summary {worst:+.3f} ps")
        if abs(wns - min(worst, 0.0)) > 0.0015 or tns > wns + 0.0015 or not 0 <= violating <= endpoints or \
                endpoints == 0 or (violating > 0) != (worst < 0):
            faults.append(f"summary does not add up (worst {worst}, WNS {wns}, TNS {tns}, "
                          f"{violating} of {endpoints} violating)")
        result(not faults, name, "; ".join(faults) or
               f"worst slack {worst:+.3f} ps, WNS {wns:.3f}, TNS {tns:.3f}, {violating} of {endpoints} endpoints "
               f"violating, {len(slacks)} paths")

    # IR drop reports and pictures per rail
    for rail, (path, picture) in ir_reports.items():
        try:
            with open(path) as file:
                text = file.read()
            drop = report_figure(text, "Worst drop (mV)")
            share = report_figure(text, "Worst drop (% of supply)")
            supply = report_figure(text, "Supply voltage (V)")
            x, y = report_figure(text, "Location x, y (um)")
            sources = re.search(r"^Feed points\s+(\d+)", text, flags=re.M)
            faults = []
            if not text.startswith(f"IR drop of {rail}, {arguments.top}"):
                faults.append("another rail's or design's report")
            if not sources or int(sources.group(1)) != len(feed_points[rail]):
                faults.append(f"{sources.group(1) if sources else 'no'} feed points, "
                              f"the configuration {len(feed_points[rail])}")
            if not any(left <= x <= right and low <= y <= high for left, low, right, high in slab_rectangles(outline)):
                faults.append(f"worst drop at {x:.3f}, {y:.3f} um, outside the outline")
            if drop < 0 or supply <= 0 or abs(100 * drop / 1000 / supply - share) > 0.01:
                faults.append(f"{drop} mV is not {share}% of {supply} V")
            result(not faults, f"IR {rail}", "; ".join(faults) or
                   f"worst drop {drop:.2f} mV ({share:.2f}% of {supply:.2f} V) at {x:.1f}, {y:.1f} um, "
                   f"{len(feed_points[rail])} feed points")
        except (OSError, ValueError) as error:
            result(False, f"IR {rail}", f"can't be read ({error})")
        try:
            width, height = read_png(picture)
            result(True, f"IR {rail} picture", f"{os.path.basename(picture)}, {width} x {height} pixels")
        except (OSError, ValueError) as error:
            result(False, f"IR {rail} picture", f"can't be read ({error})")

    # Pin order
    try:
        with open(pin_order) as file:
            rows = [line.strip().split(",") for line in file if line.strip()]
        header, rows = rows[0], rows[1:]
        if header != ["port", "edge", "layer", "x_um", "y_um"]:
            raise ValueError(f"columns {','.join(header)}")
        placed = {}
        repeated = set()
        for port, edge, layer, x, y in rows:
            if port in placed:
                repeated.add(port)
            placed[port] = (edge, layer, float(x), float(y))
        faults = [fault for fault in (compare_ports({name: ports.get(name) for name in placed}, ports),) if fault]
        if repeated:
            faults.append(f"{len(repeated)} listed twice ({listing(repeated)})")
        if macro:
            moved = set()
            for port, (_, layer, x, y) in placed.items():
                shapes = macro["pins"].get(port, {}).get("shapes", [])
                if not any(shape_layer == layer and
                           abs((shape[0] + shape[2]) / 2 - x) < POSITION_TOLERANCE_UM and
                           abs((shape[1] + shape[3]) / 2 - y) < POSITION_TOLERANCE_UM
                           for shape_layer, shape in shapes):
                    moved.add(port)
            if moved:
                faults.append(f"{len(moved)} off their LEF pin ({listing(moved)})")
        edges = ", ".join(f"{sum(1 for row in placed.values() if row[0] == edge)} {edge}"
                          for edge in sorted({row[0] for row in placed.values()}))
        result(not faults, "pin order", ", ".join(faults) or f"{len(placed)} ports at their LEF pins: {edges}")
    except (OSError, ValueError, IndexError) as error:
        result(False, "pin order", f"can't be read ({error})")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(compare_by_order(sys.argv[2:]) if sys.argv[1:2] == ["order"] else main())
