#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gated_flops.py    Share of flops behind a clock gate
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import bus_scope

TARGET_PCT = 90.0
CLOCK_PORTS = ("clk", "pclk")

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)")


# Spare flops sit on the ungated clock and count as ungated flops of their own.
def unit_of(instance):
    name = instance.lstrip("\\")
    if name.startswith("spare_"):
        return "(spare cells)"
    return name.split(".", 1)[0] if "." in name else "(top)"


def read_netlist(path):
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(path.read_text()):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin in ("Y", "GCLK", "Q", "QN"):
            if pin in connections:
                drivers[connections[pin]] = name
    return cells, drivers


def clock_source(net, cells, drivers):
    for _ in range(64):
        if net in CLOCK_PORTS:
            return "port"
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        master, connections = cells[driver]
        if CLOCK_GATE.match(master):
            return "gate"
        if BUFFER.match(master) and "A" in connections:
            net = connections["A"]
            continue
        return "logic"
    return "loop"


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through a clock gate")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--min-pct", type=float, default=TARGET_PCT)
    options = parser.parse_args()

    path = Path(options.netlist)
    if not path.exists():
        print(f"gated_flops: {path} not found", file=sys.stderr)
        return 2
    cells, drivers = read_netlist(path)
    try:
        bus = bus_scope.bus_cells(bus_scope.Netlist(path))
    except bus_scope.ScopeError as error:
        print(f"gated_flops: {error}", file=sys.stderr)
        return 2

    # Clock source of each block flop
    sources = Counter()
    ungated = Counter()
    excluded = 0
    for name, (master, connections) in cells.items():
        if not FLOP.match(master):
            continue
        if bus_scope.clean(name) in bus:
            excluded += 1
            continue
        if "CLK" not in connections:
            print(f"gated_flops: {name} has no clock pin", file=sys.stderr)
            return 2
        source = clock_source(connections["CLK"], cells, drivers)
        sources[source] += 1
        if source != "gate":
            ungated[unit_of(name)] += 1

    total = sum(sources.values())
    if total == 0:
        print(f"gated_flops: no flops found in {path}", file=sys.stderr)
        return 2

    # Report
    share = 100.0 * sources["gate"] / total
    print(f"flops on the pass-through bus: {excluded}")
    print(f"flops of the block: {total}")
    print(f"clock source   {'flops':>7}")
    for source in ("gate", "port", "logic", "undriven", "loop"):
        if sources[source]:
            print(f"  {source:<12} {sources[source]:>7}")
    print(f"ungated flops by unit")
    for unit, count in sorted(ungated.items()):
        print(f"  {unit:<28} {count:>7}")
    print(f"FIGURE gated_flops_pct {share:.1f}")
    if share < options.min_pct:
        print(f"gated flops {share:.1f}% below {options.min_pct:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
