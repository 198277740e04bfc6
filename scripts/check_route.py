#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py    Routed design against routing and slack rules
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROUTE_FIELDS = ("routed nets", "unrouted nets", "router violations")
SLACK_COLUMNS = ("check", "mode", "corner", "worst", "total", "failing")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_route(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\D+?)\s+(\d+)", line.strip())
        if match and match.group(1) in ROUTE_FIELDS:
            counts[match.group(1)] = int(match.group(2))
    missing = [field for field in ROUTE_FIELDS if field not in counts]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return counts


def read_slack(path):
    lines = Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split()) != SLACK_COLUMNS:
        raise ValueError(f"{path} does not start with the columns {' '.join(SLACK_COLUMNS)}")
    rows = []
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(SLACK_COLUMNS):
            raise ValueError(f"{path}: cannot read '{line}'")
        check, mode, corner, worst, total, failing = words
        rows.append((check, mode, corner, float(worst), float(total), int(failing)))
    if not rows:
        raise ValueError(f"{path} holds no slack")
    return rows


def read_pending(path):
    """The keys of the open items, or none where the file does not exist."""
    if not Path(path).exists():
        return []
    keys = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def listed(keys, design, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != "slack" or not fnmatch.fnmatchcase(design, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return key
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="the flow's route summary")
    parser.add_argument("--slack", required=True, nargs="+", help="the final slack reports")
    parser.add_argument("--pending", required=True, help="the sign-off open items")
    parser.add_argument("--design", default="bufflehead_rsz")
    arguments = parser.parse_args()

    try:
        route = read_route(arguments.route)
        slack = [row for path in arguments.slack for row in read_slack(path)]
        keys = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 2

    faults = []
    if route["routed nets"] == 0:
        faults.append("no net is routed")
    if route["unrouted nets"]:
        faults.append(f"{route['unrouted nets']} nets are not routed")
    if route["router violations"]:
        faults.append(f"{route['router violations']} router violations")
    for check, mode, corner, worst, total, failing in slack:
        item = f"{check}/{mode}/{corner}"
        note = f"{item}: worst {worst:.1f} ps, total {total:.1f} ps, {failing} endpoints"
        if worst != worst:
            faults.append(f"{item} has no timed path")
        elif worst < 0:
            key = listed(keys, arguments.design, item)
            if key:
                print(f"OPEN {note} (listed as {key})")
            else:
                faults.append(f"{note}, not listed as open")
        else:
            print(f"PASS {note}")

    print(f"PASS route: {route['routed nets']} nets" if not faults else "FAIL")
    for fault in faults:
        print(f"    {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
