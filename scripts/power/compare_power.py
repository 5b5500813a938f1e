#!/usr/bin/env python3
# ============================================================================
# compare_power.py    Two power breakdowns side by side
# ============================================================================
"""Usage: compare_power.py BEFORE AFTER

Prints the classes and the units of two power_breakdown.py results with the
change of each, in mW. BEFORE and AFTER are each a prefix (PREFIX.classes.tsv
and PREFIX.units.tsv, as power_breakdown.py writes them) or a folder that
holds classes.tsv and units.tsv (as runs/ keeps them). Fails when a file is
missing or has no total."""

import csv
import os
import sys


def table(where: str, kind: str) -> str:
    if os.path.isdir(where):
        return os.path.join(where, kind + ".tsv")
    return where + "." + kind + ".tsv"


def rows(path: str) -> list:
    with open(path) as handle:
        return [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]


def main() -> int:
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    before, after = sys.argv[1:]
    try:
        classes = [{row[0]: float(row[2]) for row in rows(table(prefix, "classes"))[1:]} for prefix in (before, after)]
        units = [{row[0]: float(row[-1]) for row in rows(table(prefix, "units"))[1:]} for prefix in (before, after)]
    except (OSError, ValueError, IndexError) as error:
        print(f"compare_power: FAIL {error}")
        return 1
    if "total" not in classes[0] or "total" not in classes[1]:
        print("compare_power: FAIL a class table has no total")
        return 1
    print(f"{'class':24s} {'before':>8s} {'after':>8s} {'change':>8s}")
    for name in classes[0]:
        old, new = classes[0][name], classes[1].get(name, 0.0)
        print(f"{name:24s} {old:8.3f} {new:8.3f} {new - old:+8.3f}")
    print()
    print(f"{'unit':24s} {'before':>8s} {'after':>8s} {'change':>8s}")
    for name in sorted(set(units[0]) | set(units[1]), key=lambda u: -units[0].get(u, 0.0)):
        old, new = units[0].get(name, 0.0), units[1].get(name, 0.0)
        print(f"{name:24s} {old:8.3f} {new:8.3f} {new - old:+8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
