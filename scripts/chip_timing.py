#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chip_timing.py    Interface slack at the layout's and a chip's clock
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from view_reports import read_report

CORNERS = ("SS", "TT", "FF")
PERIOD = re.compile(r"create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)")


def clock_period(path):
    periods = PERIOD.findall(Path(path).read_text())
    if len(periods) != 1:
        raise ValueError(f"{path}: {len(periods)} clk periods")
    return float(periods[0])


def interface_slacks(folder):
    """Worst slack of each interface over the corners, flat and in the top,
    with the corner that gives it."""
    worst = {}
    for corner in CORNERS:
        for source, name in (("flat", f"flat_func_{corner}.rpt"), ("model", f"top_{corner}.rpt")):
            report = read_report(Path(folder) / name)
            for key, value in report["slack"].items():
                if key[0] == "block" or value is None:
                    continue
                entry = worst.setdefault(key, {})
                if source not in entry or value < entry[source][0]:
                    entry[source] = (value, corner)
    for key, entry in worst.items():
        if set(entry) != {"flat", "model"}:
            raise ValueError(f"{folder}: {' '.join(key)} is timed {' and '.join(entry)} only")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Interface slack of a layout and its models at two clocks.")
    parser.add_argument("--own-sdc", required=True)
    parser.add_argument("--chip-sdc", required=True)
    parser.add_argument("--own", required=True, help="views work folder at the layout's own period")
    parser.add_argument("--chip", required=True, help="folder of the chip's sessions")
    parser.add_argument("--reference", help="views work folder of another layout at the chip's period")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        periods = (clock_period(args.own_sdc), clock_period(args.chip_sdc))
        own = interface_slacks(args.own)
        chip = interface_slacks(args.chip)
        reference = interface_slacks(args.reference) if args.reference else None
    except (OSError, ValueError) as error:
        print(f"FAIL chip timing: {error}", file=sys.stderr)
        return 1
    if set(own) != set(chip) or (reference is not None and set(reference) != set(own)):
        print("FAIL chip timing: the folders time different interfaces", file=sys.stderr)
        return 1

    labels = [f"flat {periods[0]:g}", f"model {periods[0]:g}", f"flat {periods[1]:g}", f"model {periods[1]:g}"]
    columns = [own, chip]
    if reference is not None:
        labels += ["reference flat", "reference model"]
        columns.append(reference)

    lines = [
        "Worst interface slack in ps over SS, TT and FF (corner in parentheses),",
        f"flat block and timing model in the small top, at {periods[0]:g} ps and {periods[1]:g} ps.",
        "",
        f"{'interface':<11} {'side':<7} {'check':<6} " + " ".join(f"{label:>15}" for label in labels),
    ]
    if reference is not None:
        lines[2:2] = [f"The reference columns time the layout of {args.reference} at its own period."]
    misses = 0
    for key in sorted(own, key=lambda key: (key[2], key[0], key[1])):
        cells = []
        for figures in (column[key] for column in columns):
            for source in ("flat", "model"):
                value, corner = figures[source]
                cells.append(f"{value:8.1f} ({corner})")
                misses += value < 0
        lines.append(f"{key[0]:<11} {key[1]:<7} {key[2]:<6} " + " ".join(f"{cell:>15}" for cell in cells))
    lines.append("")
    lines.append(f"negative slacks: {misses}")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
