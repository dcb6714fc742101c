#!/usr/bin/env python3
# =============================================================================
# compare_mutants.py    Two sign-off mutant tables side by side
# =============================================================================
#
# Reads the mutants.csv of two sign-off runs (number, draw, verdict, run,
# change) and prints one table of both verdicts for each mutant, matched by
# number and by the change with the source folder left out. Exit 1 where the
# two runs drew different mutants, a table can't be read, or a mutant that
# the first run caught survives in the second: such a mutant needs a better
# test.

import argparse
import csv
import re
import sys


def read_table(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or not {"number", "draw", "verdict", "run", "change"} <= set(rows[0]):
        raise ValueError(f"{path}: no mutant table (number, draw, verdict, run, change)")
    table = {}
    for row in rows:
        # The source folder differs between configurations: keep rtl/FILE on
        change = re.sub(r"^\S*?(rtl/)", r"\1", row["change"])
        table[(int(row["number"]), row["draw"])] = (change, row["verdict"], row["run"])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="mutants.csv of the reference run")
    parser.add_argument("second", help="mutants.csv of the run compared")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    arguments = parser.parse_args()
    try:
        first, second = read_table(arguments.first), read_table(arguments.second)
    except (OSError, ValueError, KeyError) as error:
        print(f"compare_mutants: FAIL  {error}")
        return 1

    faults = []
    if set(first) != set(second):
        faults.append(f"{len(set(first) ^ set(second))} mutants drawn in one run only")
    rows = []
    for key in sorted(set(first) & set(second)):
        change, verdict, run = first[key]
        other_change, other_verdict, other_run = second[key]
        if change != other_change:
            faults.append(f"mutant {key[0]} ({key[1]}) is another change in each run")
            continue
        if verdict == "caught" and other_verdict != "caught":
            faults.append(f"mutant {key[0]} ({key[1]}) caught in {arguments.labels[0]}, "
                          f"{other_verdict} in {arguments.labels[1]}")
        rows.append((key, change, verdict, run, other_verdict, other_run))

    for draw in sorted({key[1] for key, *_ in rows}):
        counts = {}
        for key, _, verdict, _, other_verdict, _ in rows:
            if key[1] == draw:
                counts.setdefault(arguments.labels[0], {}).setdefault(verdict, 0)
                counts[arguments.labels[0]][verdict] += 1
                counts.setdefault(arguments.labels[1], {}).setdefault(other_verdict, 0)
                counts[arguments.labels[1]][other_verdict] += 1
        for label in arguments.labels:
            print(f"{draw:8} {label:24} " + ", ".join(f"{n} {v}" for v, n in sorted(counts[label].items())))
    print()
    print(f"{'No.':>4}  {'draw':8} {arguments.labels[0]:26} {arguments.labels[1]:26} change")
    for key, change, verdict, run, other_verdict, other_run in rows:
        left = f"{verdict} {run}".strip()
        right = f"{other_verdict} {other_run}".strip()
        print(f"{key[0]:>4}  {key[1]:8} {left:26} {right:26} {change[:110]}")
    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    same = sum(1 for _, _, verdict, run, other_verdict, other_run in rows
               if verdict == other_verdict and run == other_run)
    print(f"{len(rows)} mutants in both runs, {same} with the same verdict and run; "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
