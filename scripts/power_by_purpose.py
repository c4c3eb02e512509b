#!/usr/bin/env python3
# ==============================================================================
# power_by_purpose.py -- sign-off power split by cell purpose and threshold
# ==============================================================================
#
# Usage: power_by_purpose.py INSTANCES.tsv
#
# Reads the per-instance table that the sign-off command's power check leaves
# in its folder (power/instances.tsv) and sums internal, switching and leakage
# power by purpose and by threshold. Purposes follow the instance and cell
# names: clock tree (clkbuf*, ICG*), registers, hold buffers (hold*), repair
# buffers, spare cells (spare_*) and their tie cells, macros, fill and the
# rest as logic.

import csv
import re
import sys
from collections import defaultdict

REPAIR = re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|wire|input|output|clone)")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL)")
FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
ORDER = ("logic", "register", "hold_buffer", "repair_buffer", "clock_tree", "spare", "spare_tie", "macro",
         "fill")


def purpose(instance, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if instance.startswith("spare_"):
        return "spare_tie" if cell.startswith("TIE") else "spare"
    if instance.startswith("clkbuf") or cell.startswith("ICG"):
        return "clock_tree"
    if REGISTER.match(cell):
        return "register"
    if FILL.match(cell):
        return "fill"
    if instance.startswith("hold"):
        return "hold_buffer"
    if REPAIR.match(instance):
        return "repair_buffer"
    return "logic"


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_by_purpose.py INSTANCES.tsv")
    try:
        with open(sys.argv[1], newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_by_purpose: {error}")
    if not rows or any(column not in rows[0] for column in ("instance", "cell") + COLUMNS):
        sys.exit(f"power_by_purpose: {sys.argv[1]} has no instance table")

    sums = defaultdict(lambda: [0] + [0.0] * len(COLUMNS))
    for row in rows:
        try:
            values = [float(row[column]) for column in COLUMNS]
        except ValueError:
            sys.exit(f"power_by_purpose: unreadable row for {row['instance']}")
        for key in (purpose(row["instance"], row["cell"]), "Vt " + threshold(row["cell"]), "total"):
            entry = sums[key]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value

    print(f"{'class':16} {'cells':>7} {'internal mW':>12} {'switching mW':>13} "
          f"{'leakage mW':>11} {'total mW':>9}")
    keys = [key for key in ORDER if key in sums]
    keys += sorted(key for key in sums if key.startswith("Vt "))
    keys.append("total")
    for key in keys:
        count, internal, switching, leakage, total = sums[key]
        print(f"{key:16} {count:7d} {internal * 1e3:12.3f} {switching * 1e3:13.3f} "
              f"{leakage * 1e3:11.4f} {total * 1e3:9.3f}")


if __name__ == "__main__":
    main()
