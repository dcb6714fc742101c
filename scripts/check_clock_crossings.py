#!/usr/bin/env python3
# =============================================================================
# check_clock_crossings.py    Stated aclk skew window against crossing slack
# =============================================================================

import argparse
import csv
import math
import re
import sys

CLOCKS = ("clk", "aclk")
LINE = re.compile(r"^(clk|aclk) +(clk|aclk) +(setup|hold) +(-?\d+\.\d+)  (\S+)$")
TOOL_ERROR = re.compile(r"^(\[ERROR|Error|ERROR)")


def fail(message):
    print(f"FAIL  input: {message}")
    print("clock crossings: FAIL, the check could not run")
    sys.exit(1)


def read_report(path, corner):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    for line in lines:
        if TOOL_ERROR.search(line):
            fail(f"{path}: tool error '{line.strip()}'")

    fields = {}
    for key in ("corner", "database", "constraints"):
        found = [line.split(None, 1)[1] for line in lines if line.startswith(key + " ") and len(line.split()) == 2]
        if len(found) != 1:
            fail(f"{path}: {len(found)} '{key}' lines, not 1")
        fields[key] = found[0]
    if fields["corner"] != corner:
        fail(f"{path}: the report is of corner {fields['corner']}, not {corner}")

    headers = [index for index, line in enumerate(lines) if re.match(r"^from +to +check +slack \(ps\) +endpoint$", line)]
    if len(headers) != 1:
        fail(f"{path}: {len(headers)} report headers, not 1")

    slacks = {}
    for line in lines[headers[0] + 1:]:
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match or match.group(1) == match.group(2):
            fail(f"{path}: unparsed line '{line.strip()}'")
        key = (match.group(1), match.group(2), match.group(3))
        if key in slacks:
            fail(f"{path}: {key[2]} from {key[0]} to {key[1]} is reported twice")
        slacks[key] = (float(match.group(4)), match.group(5))

    for start in CLOCKS:
        for end in CLOCKS:
            if start == end:
                continue
            for check in ("setup", "hold"):
                if (start, end, check) not in slacks:
                    fail(f"{path}: no {check} line from {start} to {end}")
    return fields, slacks


def read_window(path, level):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    rows = [row for row in rows if row.get("level") == level]
    if len(rows) != 1:
        fail(f"{path}: {len(rows)} rows for level {level}, not 1")
    row = rows[0]
    try:
        return row["release"], int(row["late_ps"]), int(row["early_ps"]), row["measured"]
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: row of {level} is not release, late_ps, early_ps and measured")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--windows", required=True, help="CSV of the stated windows")
    parser.add_argument("--margin", required=True, type=float, help="hold margin (ps)")
    parser.add_argument("--slow", required=True, help="report at SS")
    parser.add_argument("--fast", required=True, help="report at FF")
    arguments = parser.parse_args()

    slow_fields, slow = read_report(arguments.slow, "SS")
    fast_fields, fast = read_report(arguments.fast, "FF")
    for key in ("database", "constraints"):
        if slow_fields[key] != fast_fields[key]:
            fail(f"the two corners read {key} {slow_fields[key]} and {fast_fields[key]}")
    release, late, early, measured = read_window(arguments.windows, arguments.level)

    setup_into_clk, setup_into_clk_end = slow[("aclk", "clk", "setup")]
    setup_into_aclk, setup_into_aclk_end = slow[("clk", "aclk", "setup")]
    hold_into_clk, hold_into_clk_end = fast[("aclk", "clk", "hold")]
    hold_into_aclk, hold_into_aclk_end = fast[("clk", "aclk", "hold")]

    print(f"level        {arguments.level} (release {release})")
    print(f"database     {slow_fields['database']}")
    print(f"constraints  {slow_fields['constraints']}")
    print()
    print(f"{'from':<6} {'to':<6} {'check':<12} {'slack (ps)':>10}  endpoint")
    print(f"{'aclk':<6} {'clk':<6} {'setup at SS':<12} {setup_into_clk:>10.3f}  {setup_into_clk_end}")
    print(f"{'clk':<6} {'aclk':<6} {'setup at SS':<12} {setup_into_aclk:>10.3f}  {setup_into_aclk_end}")
    print(f"{'aclk':<6} {'clk':<6} {'hold at FF':<12} {hold_into_clk:>10.3f}  {hold_into_clk_end}")
    print(f"{'clk':<6} {'aclk':<6} {'hold at FF':<12} {hold_into_aclk:>10.3f}  {hold_into_aclk_end}")
    print()

    # An aclk edge that arrives late captures clk to aclk paths and launches
    # aclk to clk paths later, so the late bound spends the hold slack into
    # aclk and the setup slack into clk. An early edge spends the other two.
    allowed_late = min(math.floor(hold_into_aclk - arguments.margin), math.ceil(setup_into_clk) - 1)
    allowed_early = min(math.floor(hold_into_clk - arguments.margin), math.ceil(setup_into_aclk) - 1)
    print(f"{'window':<10} {'late (ps)':>10} {'early (ps)':>11}")
    print(f"{'allowed':<10} {allowed_late:>10} {allowed_early:>11}")
    print(f"{'stated':<10} {late:>10} {early:>11}  ({measured})")
    print()

    failures = []
    if late + early < 0:
        failures.append(f"stated window: late {late} ps and early {early} ps leave no skew")
    if late > hold_into_aclk - arguments.margin:
        failures.append(f"late bound: {late} ps leaves {hold_into_aclk - late:.2f} ps of hold from clk to aclk at FF, "
                        f"under the {arguments.margin:g} ps margin")
    if early > hold_into_clk - arguments.margin:
        failures.append(f"early bound: {early} ps leaves {hold_into_clk - early:.2f} ps of hold from aclk to clk at FF, "
                        f"under the {arguments.margin:g} ps margin")
    if setup_into_clk - late <= 0:
        failures.append(f"late bound: {late} ps leaves {setup_into_clk - late:.2f} ps of setup from aclk to clk at SS")
    if setup_into_aclk - early <= 0:
        failures.append(f"early bound: {early} ps leaves {setup_into_aclk - early:.2f} ps of setup from clk to aclk at SS")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"clock crossings: FAIL, {arguments.level} does not hold its stated window")
        sys.exit(1)
    print(f"clock crossings: PASS, {arguments.level} holds aclk from {early} ps before clk to {late} ps after it")


if __name__ == "__main__":
    main()
