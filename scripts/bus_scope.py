#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bus_scope.py    Pass-through bus cells found by connectivity
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

BUS_INPUTS = re.compile(r"^wbk_in_")
BUS_OUTPUTS = re.compile(r"^wbk_out_")
SCAN_PORTS = ("scan_en", "scan_mode")
SCAN_PINS = ("SI", "SE")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
MACRO = re.compile(r"^fakeram")
GROUPS = ("cells", "bus", "macros")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)")


class ScopeError(Exception):
    pass


def clean(name):
    return name.strip().replace("\\", "")


# ============================================================================
# Pin directions and netlist
# ============================================================================

def pin_directions():
    """Output pins of every cell in the kit's typical libraries and SRAMs."""
    if "FLOW_HOME" not in os.environ:
        raise ScopeError("FLOW_HOME is not set, so no Liberty files for pin directions")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    paths = sorted(folder.glob("asap7sc7p5t_*_TT_nldm_*.lib*")) + sorted(folder.glob("fakeram*.lib"))
    if not paths:
        raise ScopeError(f"no Liberty files in {folder}")
    outputs = {}
    for path in paths:
        data = path.read_bytes()
        text = (gzip.decompress(data) if path.suffix == ".gz" else data).decode(errors="replace")
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = LIBERTY_PIN.findall(text, start, end)
            outputs[cell] = {pin for pin, direction in pins if direction == "output"}
    return outputs


class Netlist:
    """Cells, pins and nets of the flat netlist, with pin directions."""

    def __init__(self, path, outputs=None):
        outputs = pin_directions() if outputs is None else outputs
        text = Path(path).read_text()
        self.master = {}
        self.inputs = {}
        self.outputs = {}
        self.loads = {}
        self.driver = {}
        self.ports = {"input": [], "output": []}

        for direction, high, low, name in PORT.findall(text):
            if high:
                step = 1 if int(low) <= int(high) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            else:
                bits = [name]
            self.ports[direction] += bits

        unknown = set()
        for master, instance, pins in INSTANCE.findall(text):
            if master == "module":
                continue
            name = clean(instance)
            if master not in outputs:
                unknown.add(master)
                continue
            self.master[name] = master
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, connection in PIN.findall(pins):
                nets = [clean(net) for net in connection.strip("{}").split(",")]
                for net in nets:
                    if not net or net.startswith(("1'b", "1'h")):
                        continue
                    if pin in outputs[master]:
                        self.driver[net] = name
                        self.outputs[name].append(net)
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise ScopeError("no Liberty cell for " + ", ".join(sorted(unknown)))
        if not self.master:
            raise ScopeError(f"no cells read from {path}")

    def scan_nets(self):
        """Nets of scan_en and scan_mode, through their buffers and inverters."""
        nets = [port for port in self.ports["input"] if port in SCAN_PORTS]
        found = set(nets)
        while nets:
            for load, _ in self.loads.get(nets.pop(), []):
                if REPEATER.match(self.master[load]):
                    for net in self.outputs[load]:
                        if net not in found:
                            found.add(net)
                            nets.append(net)
        return found

    def functional_inputs(self, instance, scan):
        return [net for pin, net in self.inputs[instance]
                if pin not in SCAN_PINS and net not in scan]


# ============================================================================
# Scope
# ============================================================================

def forward_cone(netlist, scan):
    """Cells reached from the wbk_in_* ports through functional pins."""
    nets = [port for port in netlist.ports["input"] if BUS_INPUTS.match(port)]
    if not nets:
        raise ScopeError("the netlist has no wbk_in_* ports")
    seen_nets = set(nets)
    cells = set()
    while nets:
        net = nets.pop()
        if net in scan:
            continue
        for load, pin in netlist.loads.get(net, []):
            if pin in SCAN_PINS or load in cells:
                continue
            cells.add(load)
            for output in netlist.outputs[load]:
                if output not in seen_nets:
                    seen_nets.add(output)
                    nets.append(output)
    return cells


def backward_cone(netlist, scan):
    """Cells that reach the wbk_out_* ports through functional pins."""
    nets = [port for port in netlist.ports["output"] if BUS_OUTPUTS.match(port)]
    if not nets:
        raise ScopeError("the netlist has no wbk_out_* ports")
    seen_nets = set(nets)
    cells = set()
    while nets:
        driver = netlist.driver.get(nets.pop())
        if driver is None or driver in cells:
            continue
        cells.add(driver)
        for net in netlist.functional_inputs(driver, scan):
            if net not in seen_nets:
                seen_nets.add(net)
                nets.append(net)
    return cells


def bus_cells(netlist):
    scan = netlist.scan_nets()
    forward = forward_cone(netlist, scan)
    backward = backward_cone(netlist, scan)
    return {cell for cell in forward & backward if not MACRO.match(netlist.master[cell])}


def groups(netlist):
    """Group of every cell: cells, bus or macros."""
    bus = bus_cells(netlist)
    found = {}
    for instance, master in netlist.master.items():
        if MACRO.match(master):
            found[instance] = "macros"
        elif instance in bus:
            found[instance] = "bus"
        else:
            found[instance] = "cells"
    return found


def write_scope(path, found):
    lines = [f"{group} {instance}" for instance, group in sorted(found.items())]
    Path(path).write_text("\n".join(lines) + "\n")


def read_scope(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in GROUPS:
            raise ScopeError(f"unparsed line in {path}: {line}")
        found[clean(fields[1])] = fields[0]
    return found


# ============================================================================
# Checks
# ============================================================================

# The check walks the other way from the scope: a fixpoint over the forward
# cone marks each cell whose outputs reach a wbk_out_* port.
def check_connectivity(netlist, found, limit=20):
    scan = netlist.scan_nets()
    forward = forward_cone(netlist, scan)
    exits = {port for port in netlist.ports["output"] if BUS_OUTPUTS.match(port)}
    reaching = set()
    changed = True
    while changed:
        changed = False
        for cell in forward - reaching:
            for net in netlist.outputs[cell]:
                if net in exits or any(load in reaching and pin not in SCAN_PINS
                                       and net not in scan
                                       for load, pin in netlist.loads.get(net, [])):
                    reaching.add(cell)
                    changed = True
                    break
    on_path = {cell for cell in reaching if not MACRO.match(netlist.master[cell])}

    faults = []
    missing = sorted(cell for cell in on_path if found.get(cell) != "bus")
    extra = sorted(cell for cell, group in found.items() if group == "bus" and cell not in on_path)
    unlisted = sorted(cell for cell in netlist.master if cell not in found)
    if missing:
        faults.append(f"{len(missing)} bus cells counted as block cells: "
                      + ", ".join(missing[:limit]) + (" ..." if len(missing) > limit else ""))
    if extra:
        faults.append(f"{len(extra)} block cells counted with the bus: "
                      + ", ".join(extra[:limit]) + (" ..." if len(extra) > limit else ""))
    if unlisted:
        faults.append(f"{len(unlisted)} cells not in the scope list, first {unlisted[0]}")
    return len(on_path), faults


def read_listing(path):
    powers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            raise ScopeError(f"unparsed line in {path}: {line}")
        powers[clean(fields[0])] = (fields[1], [float(value) for value in fields[2:]])
    return powers


def read_sums(path):
    values = dict(re.findall(r"^(\w+)\s+([-\d.eE+]+)\s*$", Path(path).read_text(), re.M))
    try:
        return {group: float(values[f"{group}_mw"]) for group in GROUPS}
    except KeyError as error:
        raise ScopeError(f"{path} has no {error.args[0]}")


def check_sums(found, listing, sums, tolerance_mw=1e-3):
    """The timer's group sums against the same sums taken over the scope list."""
    totals = dict.fromkeys(GROUPS, 0.0)
    faults = []
    for instance, (_, power) in listing.items():
        if instance not in found:
            faults.append(f"{instance} of the timer is not in the scope list")
            continue
        totals[found[instance]] += power[3] * 1e3
    for group in GROUPS:
        if abs(totals[group] - sums[group]) > tolerance_mw:
            faults.append(f"{group}: timer {sums[group]:.3f} mW, scope list {totals[group]:.3f} mW")
    return totals, faults[:20]


def main():
    parser = argparse.ArgumentParser(description="Check the bus scope of the power figures")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="scope list, one 'group instance' a line")
    parser.add_argument("--power", help="power folder with RUN_instances.txt and RUN.rpt")
    parser.add_argument("--runs", default="idle halfload workload")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    found = read_scope(options.scope)
    count, faults = check_connectivity(netlist, found)
    print(f"bus cells on wbk_in_* to wbk_out_* paths: {count}")
    print(f"bus cells in the scope list: {sum(group == 'bus' for group in found.values())}")

    if options.power:
        for run in options.runs.split():
            folder = Path(options.power)
            totals, run_faults = check_sums(found, read_listing(folder / f"{run}_instances.txt"),
                                            read_sums(folder / f"{run}.rpt"))
            print(f"{run:<10} " + "  ".join(f"{group} {totals[group]:.3f} mW" for group in GROUPS))
            faults += [f"{run} {fault}" for fault in run_faults]

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 2
    print("PASS bus scope")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScopeError, OSError) as error:
        print(f"bus_scope: {error}", file=sys.stderr)
        sys.exit(2)
