#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py    Worst endpoints of a layout grouped by path class
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

# First match wins, tried on the start and end of each path
CLASSES = [
    ("gate enables", r"u_icg(/ENA|/SE)?$"),
    ("bus entry", r"^wbk_in_"),
    ("bus exit", r"^wbk_out_|u_bus_pipeline\."),
    ("pixel input", r"^pix_|u_pixel_input\."),
    ("descriptor port", r"^desc_|u_descriptor_(port|queue)\."),
    ("SRAM read and crossbar", r"u_line_buffer\.|u_bank_crossbar\."),
    ("multiplier and matrix", r"u_(horizontal_filter|vertical_filter|color_matrix)\."),
    ("conversion", r"^ten_|u_tensor_(convert|output)\."),
    ("sequencer", r"u_sequencer\."),
    ("control", r"u_apb_registers\.|u_reset_control\.|^apb_|^irq|^rst_n|^presetn|^scan_"),
]
ORDER = [name for name, _ in CLASSES] + ["other"]


def classify(start, end):
    for name, pattern in CLASSES:
        if re.search(pattern, end) or re.search(pattern, start):
            return name
    return "other"


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and not Path(path).read_text().startswith("slack\t"):
        raise ValueError(f"{path} has no header")
    for row in rows:
        row["slack"] = float(row["slack"])
        row["cells"] = int(row["cells"])
        row["hold_cells"] = int(row["hold_cells"])
    return rows


def summary(rows, limit):
    groups = {}
    for row in rows:
        groups.setdefault(classify(row["start"], row["end"]), []).append(row)
    lines = [f"{'class':<24} {'endpoints':>9} {'worst':>8} {'launch':>7} {'capture':>7} "
             f"{'cells':>5} {'delay cells':>11}  worst path"]
    for name in ORDER:
        members = sorted(groups.get(name, []), key=lambda row: row["slack"])
        if not members:
            lines.append(f"{name:<24} {0:>9} {'>' + str(limit):>8}")
            continue
        worst = members[0]
        chained = max(row["hold_cells"] for row in members)
        lines.append(f"{name:<24} {len(members):>9} {worst['slack']:>8.1f} {worst['launch']:>7} "
                     f"{worst['capture']:>7} {worst['cells']:>5} {chained:>11}  "
                     f"{worst['start']} -> {worst['end']}")
    return lines


ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(clock network delay|input external delay|output external delay|"
                  r"clock uncertainty|clock reconvergence pessimism|library setup time|library hold time)")


def make_up(report):
    """Delay of each part of a full path report, keyed by start and end."""
    found = {}
    for block in report.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        parts = {"launch": 0.0, "external": 0.0, "clock_to_q": 0.0, "logic": 0.0, "logic_cells": 0,
                 "delay_cells": 0.0, "wire": 0.0, "capture": 0.0, "margin": 0.0}
        clocks = 0
        first_output = True
        for line in block.splitlines():
            match = LINE.match(line)
            if match:
                delay, kind = float(match.group(1)), match.group(3)
                if kind == "clock network delay":
                    parts["launch" if clocks == 0 else "capture"] = delay
                    clocks += 1
                elif kind in ("input external delay", "output external delay"):
                    parts["external"] += delay
                else:
                    parts["margin"] += delay
                continue
            match = ROW.match(line)
            if not match or clocks != 1:
                continue
            fanout, delay, pin, cell = match.group(1), float(match.group(4)), match.group(6), match.group(7)
            if fanout is None:
                parts["wire"] += delay
            elif cell in (None, "in", "out") or pin.endswith(("(in)", "(out)")):
                parts["wire"] += delay
            elif first_output and re.search(r"/(Q|QN)$", pin):
                parts["clock_to_q"] = delay
            elif cell.startswith("HB"):
                parts["delay_cells"] += delay
            else:
                parts["logic"] += delay
                parts["logic_cells"] += 1
            if fanout is not None:
                first_output = False
        found[(start, end.split("$")[0])] = parts
    return found


def composition(rows, report_path):
    """Make-up of the worst path of each class, where the full report holds it."""
    found = make_up(Path(report_path).read_text())
    groups = {}
    for row in rows:
        groups.setdefault(classify(row["start"], row["end"]), []).append(row)
    lines = [f"{'class':<24} {'launch':>7} {'ext':>5} {'clk-q':>6} {'logic':>6} {'cells':>5} "
             f"{'delay':>6} {'wire':>5} {'capture':>7} {'margin':>7} {'slack':>6}"]
    for name in ORDER:
        members = sorted(groups.get(name, []), key=lambda row: row["slack"])
        if not members:
            continue
        worst = members[0]
        start = worst["start"].rsplit("/", 1)[0] if "/" in worst["start"] else worst["start"]
        end = worst["end"].split("$")[0]
        key = next((key for key in found if key[0].split("$")[0] == start.split("$")[0]
                    and key[1] in (end, end.rsplit("/", 1)[0])), None)
        if key is None:
            lines.append(f"{name:<24} not among the fully reported paths")
            continue
        part = found[key]
        lines.append(f"{name:<24} {part['launch']:>7.1f} {part['external']:>5.0f} {part['clock_to_q']:>6.1f} "
                     f"{part['logic']:>6.1f} {part['logic_cells']:>5d} {part['delay_cells']:>6.1f} "
                     f"{part['wire']:>5.1f} {part['capture']:>7.1f} {part['margin']:>7.1f} {worst['slack']:>6.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Endpoints by path class")
    parser.add_argument("--setup", required=True, help="endpoint table at the slow corner")
    parser.add_argument("--hold", required=True, help="endpoint table at the fast corner")
    parser.add_argument("--setup-limit", type=float, required=True)
    parser.add_argument("--hold-limit", type=float, required=True)
    parser.add_argument("--setup-paths", help="full reports of the worst setup paths")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        setup = read_table(options.setup)
        hold = read_table(options.hold)
    except (OSError, ValueError, KeyError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 2

    text = [f"Setup at SS, endpoints below {options.setup_limit:g} ps"]
    text += summary(setup, options.setup_limit)
    if options.setup_paths:
        try:
            text += ["", "Make-up of the worst setup path of each class (ps): clock arrivals, external delay,",
                     "clock to output, logic and its cells, delay cells, wires, and the capture margin",
                     "(uncertainty, reconvergence credit and setup time)"]
            text += composition(setup, options.setup_paths)
        except (OSError, AttributeError) as error:
            print(f"path_classes: {error}", file=sys.stderr)
            return 2
    text += ["", f"Hold at FF, endpoints below {options.hold_limit:g} ps"]
    text += summary(hold, options.hold_limit)
    text += ["", "launch and capture are the clock arrivals at the two registers (ps, - for a port);",
             "delay cells is the most in series on one path of the class."]
    Path(options.output).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
