#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py    Threshold voltage mix of the placed cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TARGET_MAX_PCT = 35.0

# Fillers, taps and decaps carry no logic and are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_components(path):
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters, True
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[2]] += 1
    return masters, False


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def")
    parser.add_argument("--max-pct", type=float, default=TARGET_MAX_PCT)
    options = parser.parse_args()

    path = Path(options.def_file)
    if not path.exists():
        print(f"vt_share: {path} not found", file=sys.stderr)
        return 2
    masters, complete = read_components(path)
    if not complete:
        print(f"vt_share: {path} has no complete COMPONENTS section", file=sys.stderr)
        return 2

    # Count by threshold
    thresholds = Counter()
    excluded = Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.search(master)
        if not match:
            excluded["macro"] += count
        elif PHYSICAL_ONLY.match(master):
            excluded[PHYSICAL_ONLY.match(master).group(1).lower()] += count
        else:
            thresholds[THRESHOLD_NAMES[match.group(1)]] += count

    total = sum(thresholds.values())
    if total == 0:
        print(f"vt_share: no standard cells in {path}", file=sys.stderr)
        return 2

    # Report
    print(f"{'threshold':<10} {'cells':>8} {'share':>7}")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:<10} {thresholds[name]:>8} {100.0 * thresholds[name] / total:>6.1f}%")
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())))
    share = 100.0 * thresholds["SLVT"] / total
    print(f"FIGURE slvt_cells_pct {share:.1f}")
    if share > options.max_pct:
        print(f"SLVT cells {share:.1f}% above {options.max_pct:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
