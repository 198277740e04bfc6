#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_sdc.py    Self-contained constraints of one mode
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from view_reports import read_report

CORNERS = ("SS", "TT", "FF")

HEADER = """\
# ----------------------------------------------------------------------------
# {name}    {mode} mode constraints of the routed block (ps, fF)
# ----------------------------------------------------------------------------

# Written by make views from constraints/{mode}.sdc as the timing tool applied
# it to the routed block. Port budgets count from the block's clock arrival at
# a reference register, early for hold and late for setup at the inputs, and
# the reverse at the outputs. Set block_corner to SS, TT or FF before reading
# the file, once for each corner.

if {{![info exists block_corner]}} {{
    error "set block_corner to one of {corners} before reading this file"
}}

# Mean clock arrival at the registers (ps), for reference
{means}

# Clock arrival at the reference register, early and late (ps)
set arrival [dict get {{
{arrivals}
}} $block_corner]
{assignments}
"""

DELAY = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) (-clock \[get_clocks \{(\w+)\}\]) "
                   r"(-min|-max)(.*?) -reference_pin \[get_pins \{[^}]+\}\](.*)$")


def convert(line, clocks):
    match = DELAY.match(line)
    if not match:
        if "-reference_pin" in line:
            raise ValueError(f"cannot read: {line}")
        return line
    command, side, value, clock_option, clock, bound, middle, objects = match.groups()
    if clock not in clocks:
        raise ValueError(f"no clock arrival for {clock}")
    late = (side == "input") == (bound == "-max")
    arrival = f"${clock}_{'late' if late else 'early'}"
    sign = "+" if side == "input" else "-"
    return f"{command} [expr {{{value} {sign} {arrival}}}] {clock_option} {bound}{middle}{objects}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--written", required=True, help="constraints as the timing tool wrote them")
    parser.add_argument("--reports", required=True, nargs=3, help="flat timing at SS, TT and FF")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        corners = {corner: read_report(path) for corner, path in zip(CORNERS, options.reports)}
        clocks = sorted(corners["SS"]["reference"])
        for corner, report in corners.items():
            if sorted(report["reference"]) != clocks:
                raise ValueError(f"{corner} measures the clocks {sorted(report['reference'])}")
        lines = Path(options.written).read_text().splitlines()
        body = [convert(line, clocks) for line in lines if not line.startswith("# generated-by")
                and not line.startswith("# libraries")]
    except (OSError, ValueError, KeyError) as error:
        print(f"integration_sdc: {error}", file=sys.stderr)
        return 2
    if any(re.match(r"\s*source\b", line) for line in body):
        print("integration_sdc: the written constraints source another file", file=sys.stderr)
        return 1

    width = max(len(clock) for clock in clocks) + 1
    means = "\n".join(f"#   {corner}  " + "  ".join(
        f"{clock} {corners[corner]['insertion'][clock]['mean']:.1f}" for clock in clocks)
        for corner in CORNERS)
    arrivals = "\n".join(f"    {corner} {{" + " ".join(
        f"{clock} {{{corners[corner]['reference'][clock]['early']:.1f} "
        f"{corners[corner]['reference'][clock]['late']:.1f}}}" for clock in clocks) + "}"
        for corner in CORNERS)
    assignments = "\n".join(
        f"lassign [dict get $arrival {clock}]{' ' * (width - len(clock))}{clock}_early {clock}_late"
        for clock in clocks)
    name = Path(options.output).name
    header = HEADER.format(name=name, mode=options.mode, corners=", ".join(CORNERS),
                           means=means, arrivals=arrivals, assignments=assignments)
    Path(options.output).write_text(header + "\n" + "\n".join(body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
