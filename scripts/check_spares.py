#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py    Final layout against the spare cell plan
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

import check_floorplan

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}
CLOCK_PORTS = ("clk", "pclk")
SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths):
    """Settings of the layout, braced values over several lines included. A
    later file overrides an earlier one, as the flow sources them."""
    settings = {}
    for path in paths:
        text = Path(path).read_text()
        settings.update({name: value.strip("{}").split()
                         for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M)})
    return settings


def read_connections(path):
    """Pins of every net, without the routed points that follow them."""
    text = Path(path).read_text()
    nets = {}
    for entry in check_floorplan.statements(text, "NETS"):
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets[head.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return nets


def read_lef_pins(folder, masters):
    """Signal pins of the named masters, by direction."""
    pins = {}
    for path in Path(folder).glob("*.lef"):
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1] if words[1] in masters else None
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                pins.setdefault(macro, {})[pin] = words[1]
            elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
    return pins


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def keep_outs(design, sizes, halo):
    """Macro boxes with their halos, stacked ones merged."""
    boxes = []
    for component in design["components"].values():
        if component.master.startswith("fakeram"):
            x0, y0, x1, y1 = check_floorplan.macro_box(component, sizes)
            boxes.append([x0 - halo, y0 - halo, x1 + halo, y1 + halo])
    merged = True
    while merged:
        merged = False
        for i, j in ((i, j) for i in range(len(boxes)) for j in range(i + 1, len(boxes))):
            a, b = boxes[i], boxes[j]
            if a[0] <= b[2] + 0.1 and b[0] <= a[2] + 0.1 and a[1] <= b[3] + 0.1 and b[1] <= a[3] + 0.1:
                boxes[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                del boxes[j]
                merged = True
                break
    return boxes


def planned_clusters(design, settings, sizes):
    """Grid points clear of the keep-outs, two a control unit, one a unit gate."""
    boxes = keep_outs(design, sizes, float(settings["macro_halo"][0]))
    x0, y0, x1, y1 = check_floorplan.core_box(design)
    columns, rows = (int(value) for value in settings["spare_grid"])
    grid = 0
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * (x1 - x0) / columns
            y = y0 + (row + 0.5) * (y1 - y0) / rows
            if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes):
                grid += 1
    names = design["components"].keys()
    units = settings["spare_units"]
    missing = [unit for unit in units if not any(name.startswith(unit + ".") for name in names)]
    gates = sum(fnmatch.fnmatchcase(name, settings["spare_unit_gates"][0]) for name in names)
    return grid, 2 * len(units), gates, missing


def planned_cells(settings, pins):
    """Cell suffix to master for one cluster, and the tie count."""
    kit = settings["spare_kit"]
    cells = {}
    inputs = 1
    for kind, master, count in zip(kit[0::3], kit[1::3], kit[2::3]):
        for n in range(int(count)):
            cells[f"{kind}_{n}"] = master
        inputs += int(count) * sum(direction == "INPUT" for direction in pins[master].values())
    cells["flop_0"] = settings["spare_flop"][0]
    for k in range(math.ceil(inputs / int(settings["spare_tie_fanout"][0]))):
        cells[f"tie_{k}"] = settings["spare_tie"][0]
    return cells


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        self.masters = {name: component.master for name, component in design["components"].items()}
        self.nets = design["nets"]
        self.net_of = {}
        self.driver = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                if owner != "PIN" and pin in OUTPUT_PINS:
                    self.driver[net] = (owner, pin)

    def clock_source(self, flop):
        """Clock port of a flop, and whether a clock gate lies on the way."""
        net, gated = self.net_of.get((flop, "CLK")), False
        for _ in range(64):
            if net is None:
                return None, gated
            ports = [pin for owner, pin in self.nets[net] if owner == "PIN" and pin in CLOCK_PORTS]
            if ports:
                return ports[0], gated
            owner, _ = self.driver.get(net, (None, None))
            master = self.masters.get(owner, "")
            if master.startswith("ICG"):
                net, gated = self.net_of.get((owner, "CLK")), True
            elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                net = self.net_of.get((owner, "A"))
            else:
                return None, gated
        return None, gated

    def source_register(self, flop):
        net = self.net_of.get((flop, "D"))
        for _ in range(64):
            owner, _ = self.driver.get(net, (None, None))
            master = self.masters.get(owner, "")
            if master.startswith(("BUF", "INV", "HB")):
                net = self.net_of.get((owner, "A"))
            elif master.startswith(("SDFH", "DFF")):
                return owner
            else:
                return None
        return None

    def chain_pins(self, net, seen):
        """Scan pins reached from a net, through buffers and inverters."""
        found = []
        for owner, pin in self.nets.get(net, []):
            master = self.masters.get(owner, "")
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append((owner, pin))
            elif pin == "SI" or (master.startswith("DLL") and pin == "D"):
                found.append((owner, pin))
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and owner not in seen:
                seen.add(owner)
                found += self.chain_pins(self.net_of.get((owner, "Y")), seen)
        return found

    def chain(self, index):
        """Flops of a chain from scan_in to scan_out, or a fault."""
        net = self.net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        while net is not None:
            following = self.chain_pins(net, set())
            if len(following) != 1:
                return None, f"chain {index} has {len(following)} successors on net {net}"
            owner, pin = following[0]
            if owner == "PIN":
                return (flops, None) if pin == f"scan_out[{index}]" else (None, f"chain {index} ends at {pin}")
            if len(flops) > len(self.masters):
                return None, f"chain {index} loops"
            if self.masters[owner].startswith("SDFH"):
                flops.append(owner)
                net = self.net_of.get((owner, "QN"))
            else:
                net = self.net_of.get((owner, "Q"))
        return None, f"chain {index} has an open link after {len(flops)} flops"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_cells(design, plan, clusters):
    faults = []
    components = design["components"]
    spares = {name for name in components if name.startswith("spare_")}
    wanted = {f"spare_{cluster}_{suffix}": master
              for cluster in clusters for suffix, master in plan.items()}
    for name, master in sorted(wanted.items()):
        if name not in components:
            faults.append(f"{name} is missing")
        elif components[name].master != master:
            faults.append(f"{name} is {components[name].master}, planned {master}")
        elif components[name].x is None:
            faults.append(f"{name} is not placed")
    for name in sorted(spares - wanted.keys()):
        faults.append(f"{name} is not in the plan")
    counts = collections.Counter(SPARE.match(name).group(2) for name in spares & wanted.keys())
    kinds = list(dict.fromkeys(suffix.split("_")[0] for suffix in plan))
    return faults, ", ".join(f"{counts[kind]} {kind}" for kind in kinds)


def drives_nothing(netlist, owner):
    return all(netlist.net_of.get((owner, pin)) is None for pin in OUTPUT_PINS)


# A spare that a functional patch uses (a gate whose output drives a net, a
# flop whose D has left the tie) needs every input driven. A tie may also
# hold the inputs of cells that a patch left dead, which drive nothing and
# are not counted against the tie fanout.
def check_connections(netlist, settings, pins, plan, clusters):
    faults = []
    used = collections.Counter()
    dead = set()
    fanout = int(settings["spare_tie_fanout"][0])
    for cluster in clusters:
        for suffix, master in plan.items():
            name = f"spare_{cluster}_{suffix}"
            if name not in netlist.masters or netlist.masters[name] != master:
                continue
            kind = suffix.split("_")[0]
            if kind == "flop":
                taken = not tied(netlist, netlist.net_of.get((name, "D")), cluster)
            else:
                taken = kind != "tie" and any(netlist.net_of.get((name, pin)) is not None
                                              for pin, direction in pins[master].items()
                                              if direction == "OUTPUT")
            if taken:
                used[kind] += 1
                for pin, direction in pins[master].items():
                    if direction == "INPUT" and netlist.net_of.get((name, pin)) is None:
                        faults.append(f"{name}/{pin} of a used spare is open")
                continue
            for pin, direction in pins[master].items():
                net = netlist.net_of.get((name, pin))
                if kind == "tie":
                    loads = [entry for entry in netlist.nets.get(net, []) if entry != (name, pin)]
                    own = [owner for owner, _ in loads if owner.startswith(f"spare_{cluster}_")]
                    foreign = [owner for owner, _ in loads if not owner.startswith(f"spare_{cluster}_")]
                    for owner in foreign:
                        if owner == "PIN" or not drives_nothing(netlist, owner):
                            faults.append(f"{name} drives {owner}")
                        else:
                            dead.add(owner)
                    if len(own) > fanout:
                        faults.append(f"{name} drives {len(own)} spare inputs, more than {fanout}")
                elif kind == "flop":
                    if pin == "D" and not tied(netlist, net, cluster):
                        faults.append(f"{name}/D is not on a tie cell of {cluster}")
                elif direction == "OUTPUT" and net is not None:
                    faults.append(f"{name}/{pin} is connected to {net}")
                elif direction == "INPUT" and not tied(netlist, net, cluster):
                    faults.append(f"{name}/{pin} is not on a tie cell of {cluster}")
    note = (", ".join(f"{count} {kind}" for kind, count in sorted(used.items())) or "none") + " used"
    return faults, f"{note}, {len(dead)} dead cells tied"


def tied(netlist, net, cluster):
    owner, pin = netlist.driver.get(net, (None, None))
    return pin == "L" and owner is not None and owner.startswith(f"spare_{cluster}_tie_")


def check_flops(netlist, settings, clusters):
    faults = []
    count = int(settings["scan_chains"][0])
    chains = []
    for index in range(count):
        flops, fault = netlist.chain(index)
        if fault:
            faults.append(fault)
        else:
            chains.append(flops)
    if faults:
        return faults, ""
    lengths = [len(flops) for flops in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    scan_flops = {name for name, master in netlist.masters.items() if master.startswith("SDFH")}
    chained = {flop for flops in chains for flop in flops}
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flops are on no chain")

    # Synchronizer stages: a first stage takes its data from the other clock,
    # a second stage from a first stage.
    domain = {flop: netlist.clock_source(flop)[0] for flop in scan_flops}
    first = set()
    for flop in scan_flops:
        origin = netlist.source_register(flop)
        if origin in domain and domain[origin] != domain[flop]:
            first.add(flop)
    stages = first | {flop for flop in scan_flops if netlist.source_register(flop) in first}

    spares = {f"spare_{cluster}_flop_0" for cluster in clusters}
    for index, flops in enumerate(chains):
        for position, flop in enumerate(flops):
            if flop not in spares:
                continue
            if position == len(flops) - 1:
                faults.append(f"{flop} is the last flop of chain {index}")
            neighbours = flops[max(0, position - 1):position] + flops[position + 1:position + 2]
            for neighbour in neighbours:
                if neighbour in stages:
                    faults.append(f"{flop} is next to synchronizer stage {neighbour} in chain {index}")
    for flop in sorted(spares & scan_flops):
        source, gated = netlist.clock_source(flop)
        if source != "clk" or gated:
            faults.append(f"{flop} is clocked from {source}{' through a gate' if gated else ''}, not clk ungated")
        if flop not in chained:
            faults.append(f"{flop} is on no chain")
    per_chain = [sum(flop in spares for flop in flops) for flops in chains]
    note = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
            f"{sum(per_chain)} spare flops, 0 to {max(per_chain)} a chain, {len(stages)} synchronizer stages")
    return faults, note


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--settings", required=True, nargs="+", help="the layout settings, in the order sourced")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        kit = settings["spare_kit"]
        masters = set(kit[1::3]) | {settings["spare_flop"][0], settings["spare_tie"][0]}
        pins = read_lef_pins(arguments.lef, masters)
        if masters - pins.keys():
            raise ValueError(f"no LEF pins for {sorted(masters - pins.keys())}")
        sizes = check_floorplan.read_lef_sizes(arguments.lef)
        design = check_floorplan.read_def(arguments.def_file)
        design["nets"] = read_connections(arguments.def_file)
        plan = planned_cells(settings, pins)
    except (OSError, AttributeError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot run: {error!r}")
        return 2

    grid, units, gates, missing = planned_clusters(design, settings, sizes)
    clusters = [f"c{index:02d}" for index in range(grid + units + gates)]
    netlist = Netlist(design)

    cells, cells_note = check_cells(design, plan, clusters)
    if missing or not gates:
        cells.insert(0, f"the plan finds no cells of {missing or settings['spare_unit_gates']}")
    flops, flops_note = check_flops(netlist, settings, clusters)
    connections, connections_note = check_connections(netlist, settings, pins, plan, clusters)
    results = [
        ("clusters", [], f"{grid} grid, {units} unit, {gates} unit gate"),
        ("cells", cells, cells_note),
        ("connections", connections,
         f"free spares tied to their cluster with outputs open, {connections_note}"),
        ("flops", flops, flops_note),
    ]
    for name, faults, note in results:
        print(f"{'FAIL' if faults else 'PASS'} {name}{': ' + note if note else ''}")
        for fault in faults[:10]:
            print(f"    {fault}")
        if len(faults) > 10:
            print(f"    and {len(faults) - 10} more")
    failed = sum(bool(faults) for _, faults, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
