#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_slack.py    ECO slack beside the base layout's
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from check_route import read_slack


def rows_by_key(paths):
    rows = {}
    for path in paths:
        for check, mode, corner, worst, total, failing in read_slack(path):
            rows[(check, mode, corner)] = (worst, total, failing)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, nargs="+", help="the base layout's slack reports")
    parser.add_argument("--eco", required=True, nargs="+", help="the ECO's slack reports")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        base = rows_by_key(arguments.base)
        eco = rows_by_key(arguments.eco)
    except (OSError, ValueError) as error:
        print(f"cannot compare slack: {error}")
        return 2
    if base.keys() != eco.keys():
        print("cannot compare slack: the reports hold different checks "
              f"({sorted(base.keys() ^ eco.keys())})")
        return 2

    lines = [f"{'check':<6} {'mode':<6} {'corner':<6} {'base':>8} {'eco':>8} {'change':>8} {'failing':>8}"]
    for key in sorted(base, key=lambda item: (item[1], item[0], item[2])):
        base_worst = base[key][0]
        eco_worst, _, failing = eco[key]
        lines.append(f"{key[0]:<6} {key[1]:<6} {key[2]:<6} {base_worst:8.1f} {eco_worst:8.1f} "
                     f"{eco_worst - base_worst:8.1f} {failing:8d}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
