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

# Constraints of record: {source}

# Written by make views from the constraints of record as the timing tool
# applied them to the routed block, which this file times as the top design.
# A chip does not read it, but takes the port budgets and the bounds of the
# model's constraints. Port budgets count from the block's clock arrival at a
# reference register, early for hold and late for setup at the inputs, and
# the reverse at the outputs. Set block_corner to SS, TT or FF before reading
# the file, once for each corner.

if {{![info exists block_corner]}} {{
    error "set block_corner to one of {corners} before reading this file"
}}

# Mean clock arrival at the registers (ps), for reference
{means}

# Reference register of each clock
{registers}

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


FRAGMENT = """\
# ----------------------------------------------------------------------------
# {name}    Port bounds around the {mode} timing model (ps)
# ----------------------------------------------------------------------------

# Written by make views. Read this file after {constraints} when the block
# is timed through its Liberty model, with block_corner set as for that file.
# The block bounds these ports with -ignore_clock_latency, but the model keeps
# its clock insertion inside the arcs and checks. Each bound is therefore set
# again from the clock to the port, with the insertion of the worst path
# added at an output and taken off at an input. Set the block's own bounds
# when the netlist is timed in place of the model.

# In a chip, set block_instance to the model's instance path and block_clocks
# to the chip clock at each of the block's clock pins, and read this file
# once for each instance. The bounds are then set through the instance's
# pins, and the chip must not also bound these pins from its own ports.

if {{![info exists block_corner]}} {{
    error "set block_corner to one of {corners} before reading this file"
}}
if {{![info exists block_instance]}} {{
    set block_instance ""
}}
if {{![info exists block_clocks]}} {{
    set block_clocks {{{clock_map}}}
}}

# Port, clock, block bound and clock insertion of each input
set bounded_inputs [dict get {{
{inputs}
}} $block_corner]

# Port, clock, block bound and clock insertion of each output
set bounded_outputs [dict get {{
{outputs}
}} $block_corner]

foreach {{port clock bound insertion}} $bounded_inputs {{
    set chip_clock [get_clocks [dict get $block_clocks $clock]]
    if {{$block_instance eq ""}} {{
        set_max_delay -ignore_clock_latency [expr {{$bound - $insertion}}] \\
            -from [get_ports $port] -to $chip_clock
    }} else {{
        set_max_delay -ignore_clock_latency [expr {{$bound - $insertion}}] \\
            -through [get_pins $block_instance/$port] -to $chip_clock
    }}
}}
foreach {{port clock bound insertion}} $bounded_outputs {{
    set chip_clock [get_clocks [dict get $block_clocks $clock]]
    if {{$block_instance eq ""}} {{
        set_max_delay -ignore_clock_latency [expr {{$bound + $insertion}}] \\
            -from $chip_clock -to [get_ports $port]
    }} else {{
        set_max_delay -ignore_clock_latency [expr {{$bound + $insertion}}] \\
            -from $chip_clock -through [get_pins $block_instance/$port]
    }}
}}
"""

PORT = re.compile(r"get_ports \{([^}]+)\}")


def port_bounds(lines):
    """Bound of every port that a set_max_delay without clocks names, as
    {port: (side, bound)}."""
    bounds = {}
    text = "\n".join(lines).replace("\\\n", " ")
    for line in text.splitlines():
        if not line.startswith("set_max_delay") or "get_clocks" in line:
            continue
        bound = float(line.split()[-1])
        for option, side in (("-from", "input"), ("-to", "output")):
            at = line.find(f" {option} ")
            if at < 0:
                continue
            rest = line[at + len(option) + 2:]
            following = re.search(r" -(from|to|through) ", rest)
            for port in PORT.findall(rest[:following.start()] if following else rest):
                bounds[port] = (side, bound)
    return bounds


def fragment_rows(corners, bounds, side):
    rows = {}
    for corner, report in corners.items():
        rows[corner] = []
        for port, (port_side, bound) in sorted(bounds.items()):
            if port_side != side:
                continue
            clocks = report["bounded"].get(port)
            if not clocks:
                raise ValueError(f"{corner} gives no clock insertion for {port}")
            for clock, (edge, insertion) in sorted(clocks.items()):
                rows[corner].append((port, clock, bound, insertion))
    unknown = {port for report in corners.values() for port in report["bounded"]} - set(bounds)
    if unknown:
        raise ValueError(f"no bound in the constraints for {', '.join(sorted(unknown))}")
    return "\n".join(f"    {corner} {{\n" + "\n".join(
        f"        {{{port}}} {clock} {bound:.3f} {insertion:.1f}" for port, clock, bound, insertion in entries)
        + "\n    }" for corner, entries in rows.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="constraints file that the block was timed with")
    parser.add_argument("--written", required=True, help="constraints as the timing tool wrote them")
    parser.add_argument("--reports", required=True, nargs=3, help="flat timing at SS, TT and FF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--fragment", help="port bounds to apply around the timing model")
    parser.add_argument("--insertion", nargs=3, help="insertion of the bounded outputs at SS, TT and FF")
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
        if options.fragment:
            if not options.insertion:
                raise ValueError("the port bounds need the outputs' insertion")
            for corner, path in zip(CORNERS, options.insertion):
                corners[corner]["bounded"].update(read_report(path, slack=False)["bounded"])
            bounds = port_bounds(lines)
            if not bounds:
                raise ValueError(f"{options.written} bounds no port with set_max_delay")
            inputs = fragment_rows(corners, bounds, "input")
            outputs = fragment_rows(corners, bounds, "output")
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
    registers = "\n".join(f"#   {corner}  " + "  ".join(
        f"{clock} {corners[corner]['register'][clock]}" for clock in clocks) for corner in CORNERS)
    name = Path(options.output).name
    header = HEADER.format(name=name, mode=options.mode, source=options.source, corners=", ".join(CORNERS),
                           means=means, registers=registers, arrivals=arrivals, assignments=assignments)
    Path(options.output).write_text(header + "\n" + "\n".join(body) + "\n")
    if options.fragment:
        Path(options.fragment).write_text(FRAGMENT.format(
            name=Path(options.fragment).name, mode=options.mode, constraints=name,
            corners=", ".join(CORNERS), inputs=inputs, outputs=outputs,
            clock_map=" ".join(f"{clock} {clock}" for clock in clocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
