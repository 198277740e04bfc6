#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_mix.py    Cells, area and threshold mix of a layout by unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import layout_figures

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)[.]")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def units(path, areas):
    table = defaultdict(lambda: {"cells": 0, "area": 0.0, "SL": 0, "hold": 0})
    inside = False
    complete = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                complete = True
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            if master.startswith("fakeram") or layout_figures.PHYSICAL_ONLY.match(master):
                continue
            unit = UNIT.match(name.replace("\\", ""))
            row = table[unit.group(1) if unit else "added by the layout"]
            row["cells"] += 1
            row["area"] += areas[master]
            if THRESHOLD.search(master).group(1) == "SL":
                row["SL"] += 1
            if master.startswith("HB"):
                row["hold"] += 1
    if not complete:
        raise ValueError(f"{path} has no complete COMPONENTS section")
    return table


def main():
    parser = argparse.ArgumentParser(description="Cells, area and SLVT cells by unit, for two layouts")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    options = parser.parse_args()

    try:
        areas = layout_figures.master_areas()
        first = units(options.reference, areas)
        second = units(options.candidate, areas)
    except (OSError, ValueError, KeyError) as error:
        print(f"unit_mix: {error}", file=sys.stderr)
        return 2

    print(f"{'unit':<22} {'cells':>13} {'area um2':>17} {'SLVT cells':>13} {'delay cells':>13}")
    for unit in sorted(set(first) | set(second)):
        a, b = first[unit], second[unit]
        print(f"{unit:<22} {a['cells']:>6} {b['cells']:>6} {a['area']:>8.1f} {b['area']:>8.1f} "
              f"{a['SL']:>6} {b['SL']:>6} {a['hold']:>6} {b['hold']:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
