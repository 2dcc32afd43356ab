#!/usr/bin/env python3
"""The spare cells' share of the sign-off power.

Reads the power check's per-instance table (a header row, then one row per instance with its name and its power
columns), sums every numeric column over the spare flops, the combinational spares and the spare ties, and over
the whole block, and prints each sum and the spares' share of the block. It fails on a missing or empty table, a
row that does not parse, a table without spares, or a table without a leakage or internal power column.
"""
import re
import sys

SPARE = re.compile(r"^spare_(.+)_([A-Za-z0-9]+)_[0-9]+$")


def group_of(name):
    match = SPARE.match(name)
    if not match:
        return None
    kind = match.group(2)
    if kind.startswith("TIE"):
        return "spare ties"
    if kind.startswith(("SDF", "DFF")):
        return "spare flops"
    return "spare gates"


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"spare power: cannot read {path}: {error}")
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        sys.exit(f"spare power: {path} has no instance rows")
    header = rows[0].split("\t")
    name_col = next((i for i, col in enumerate(header) if col.lower() in ("instance", "name", "inst")), None)
    if name_col is None:
        sys.exit(f"spare power: no instance column in the header of {path}: {header}")
    numeric = {}
    for i, col in enumerate(header):
        if i == name_col:
            continue
        numeric[i] = col
    groups = ["spare flops", "spare gates", "spare ties", "block"]
    sums = {group: {i: 0.0 for i in numeric} for group in groups}
    counts = {group: 0 for group in groups}
    for number, line in enumerate(rows[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"spare power: {path} row {number} has {len(fields)} fields, not {len(header)}")
        values = {}
        for i in numeric:
            try:
                values[i] = float(fields[i])
            except ValueError:
                if i in values or fields[i] == "":
                    sys.exit(f"spare power: {path} row {number}: {header[i]} is empty")
                values[i] = None
        for target in ("block", group_of(fields[name_col])):
            if target is None:
                continue
            counts[target] += 1
            for i, value in values.items():
                if value is not None:
                    sums[target][i] += value
    # columns that hold text (a cell name, a module) are left out
    columns = [i for i in numeric if any(sums["block"][i] != 0.0 for _ in [0])]
    if not any(re.search("leak", numeric[i], re.I) for i in columns):
        sys.exit(f"spare power: no leakage column in {path}: {header}")
    if not any(re.search("internal", numeric[i], re.I) for i in columns):
        sys.exit(f"spare power: no internal power column in {path}: {header}")
    spares = counts["spare flops"] + counts["spare gates"] + counts["spare ties"]
    if spares == 0:
        sys.exit(f"spare power: no spare cell in {path}")
    print(f"spare power from {path}")
    print(f"{'group':<12} {'cells':>7} " + " ".join(f"{numeric[i]:>14}" for i in columns))
    for group in groups:
        print(f"{group:<12} {counts[group]:>7} " + " ".join(f"{sums[group][i]:>14.6g}" for i in columns))
    print(f"{'share %':<12} {100.0 * spares / counts['block']:>7.2f} " + " ".join(
        f"{100.0 * sum(sums[g][i] for g in groups[:3]) / sums['block'][i] if sums['block'][i] else 0.0:>14.3f}"
        for i in columns))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: spare_power.py POWER_INSTANCES_TSV")
    main(sys.argv[1])
