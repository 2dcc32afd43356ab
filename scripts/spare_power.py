#!/usr/bin/env python3
"""The spare cells' share of the sign-off power.

Reads the power check's per-instance table (a header row, then one row per instance with its name, its cell and
its power columns in watts), sums each power column over the spare flops, the combinational spares and the spare
ties, and over the logic (every instance but the macros, as the logic power counts it), and prints each sum and
the spares' share of the logic. It fails on a missing or empty table, a row that does not parse, a table without
spares, or a table without an instance, cell, internal, leakage or total power column.
"""
import re
import sys

MACROS = ("fakeram", "fakeregfile")
SPARE = re.compile(r"^spare_(.+)_([A-Za-z0-9]+)_[0-9]+$")


def group_of(name):
    match = SPARE.match(name)
    if not match:
        return None
    kind = match.group(2)
    if kind.lower().startswith("tie"):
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
    if "instance" not in header:
        sys.exit(f"spare power: no instance column in the header of {path}: {header}")
    name_col = header.index("instance")
    # power columns are in watts and named *_w
    columns = [i for i, col in enumerate(header) if col.endswith("_w")]
    for needed in ("internal_w", "leakage_w", "total_w"):
        if needed not in header:
            sys.exit(f"spare power: no {needed} column in the header of {path}: {header}")
    # logic is every instance but the macros, as the sign-off's logic power counts it
    groups = ["spare flops", "spare gates", "spare ties", "logic"]
    if "cell" not in header:
        sys.exit(f"spare power: no cell column in the header of {path}: {header}")
    cell_col = header.index("cell")
    sums = {group: {i: 0.0 for i in columns} for group in groups}
    counts = {group: 0 for group in groups}
    for number, line in enumerate(rows[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"spare power: {path} row {number} has {len(fields)} fields, not {len(header)}")
        try:
            values = {i: float(fields[i]) for i in columns}
        except ValueError:
            sys.exit(f"spare power: {path} row {number} does not parse: {line}")
        logic = None if fields[cell_col].startswith(MACROS) else "logic"
        for target in (logic, group_of(fields[name_col])):
            if target is None:
                continue
            counts[target] += 1
            for i, value in values.items():
                sums[target][i] += value
    spares = counts["spare flops"] + counts["spare gates"] + counts["spare ties"]
    if spares == 0:
        sys.exit(f"spare power: no spare cell in {path}")
    names = [header[i][:-2] + " uW" for i in columns]
    print(f"spare power from {path}, in uW")
    print(f"{'group':<12} {'cells':>7} " + " ".join(f"{name:>14}" for name in names))
    for group in groups:
        print(f"{group:<12} {counts[group]:>7} " + " ".join(f"{1e6 * sums[group][i]:>14.3f}" for i in columns))
    shares = []
    for i in columns:
        spare_sum = sum(sums[g][i] for g in groups[:3])
        shares.append(100.0 * spare_sum / sums["logic"][i] if sums["logic"][i] else 0.0)
    print(f"{'spares %':<12} {'-':>7} " + " ".join(f"{x:>14.3f}" for x in shares))
    total = header.index("total_w")
    spare_total = sum(sums[g][total] for g in groups[:3])
    print(f"spare power: {spares} spare and tie cells take {1e6 * spare_total:.3f} uW, "
          f"{shares[columns.index(total)]:.3f}% of the logic's {1e3 * sums['logic'][total]:.3f} mW")

if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: spare_power.py POWER_INSTANCES_TSV")
    main(sys.argv[1])
