#!/usr/bin/env python3
# =============================================================================
# slack_by_class.py    Setup slack of the grade's endpoint classes
# =============================================================================

# The inputs are the per-endpoint tables of two sign-off runs
# (timing/func/SS/sta.tsv): release 1.1 at 850 MHz, then the grade.

import argparse
import re
import sys

CLASSES = [
    ("Grant loop (heads, credit flags, order)",
     lambda start, end: start in ("u_request_intake", "u_vc_credit_manager")
     and end in ("u_vc_credit_manager", "u_grant_arbiter", "u_request_intake")),
    ("Pair picker into the request slots",
     lambda start, end: start == "u_pair_picker" and end == "u_request_intake"),
    ("Request slots into the pair picker",
     lambda start, end: start == "u_request_intake" and end == "u_pair_picker"),
    ("Grant word into outstanding counts",
     lambda start, end: start == "u_grant_arbiter" and end in ("u_destination_state", "u_path_outstanding")),
    ("Destination state forwarding and next state",
     lambda start, end: end in ("u_destination_state", "u_path_outstanding")
     and start in ("u_destination_state", "u_path_scorer", "u_pair_picker")),
    ("Configuration read data",
     lambda start, end: start == "u_config_registers" and end == "u_config_registers"),
    ("Load table write queue",
     lambda start, end: start == "u_load_table" and end == "u_load_table"),
]


def unit(pin):
    match = re.match(r"(u_[a-z_]+)", pin)
    return match.group(1) if match else "port"


def classify(start, end):
    if "sram.memory" in start:
        return "Memory read into the scorer lanes"
    if "grant_counter" in end:
        return "Grant counters (ECO 1)"
    for name, rule in CLASSES:
        if rule(unit(start), unit(end)):
            return name
    return "Other"


def setup_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        sys.exit(f"slack_by_class: no setup slack rows in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sta.tsv of the release at 850 MHz")
    parser.add_argument("after", help="sta.tsv of the grade at 1 GHz")
    parser.add_argument("--cut", type=float, default=176.0, help="slack lost to the shorter period, ps")
    args = parser.parse_args()

    before = setup_slacks(args.before)
    after = setup_slacks(args.after)
    groups = {}
    for end, (slack, start) in before.items():
        if slack < args.cut:
            groups.setdefault(classify(start, end), []).append(end)

    missing = [end for ends in groups.values() for end in ends if end not in after]
    print(f"{'Class':46s} {'Endpoints':>9s} {'850 MHz':>9s} {'Less cut':>9s} {'1 GHz':>9s}")
    total = 0
    for name, ends in sorted(groups.items(), key=lambda item: min(before[e][0] for e in item[1])):
        worst_before = min(before[e][0] for e in ends)
        present = [after[e][0] for e in ends if e in after]
        worst_after = f"{min(present):+9.1f}" if present else f"{'none':>9s}"
        print(f"{name:46s} {len(ends):9d} {worst_before:+9.1f} {worst_before - args.cut:+9.1f} {worst_after}")
        total += len(ends)
    print(f"{'Total':46s} {total:9d}")
    print(f"worst setup slack of the grade: {min(s for s, _ in after.values()):+.1f} ps over {len(after)} endpoints")
    if missing:
        print(f"{len(missing)} endpoints of the release are not in the grade's table, such as {missing[0]}")


if __name__ == "__main__":
    main()
