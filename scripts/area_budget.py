#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_budget.py    Cell area budget by kind, unit and hold cause
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEF_NAMES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef",
             "fakeram7_64x256.lef"]

# Kinds, first match. Each rule tests the master or the instance name.
KINDS = [
    ("filler",         "master", r"^(FILLER|DECAP)"),
    ("tap",            "master", r"^TAPCELL"),
    ("macro",          "master", r"^fakeram"),
    ("spare",          "name",   r"^spare_c\d+_[a-z0-9]+_\d+$"),
    ("delay cell",     "master", r"^HB\d"),
    ("clock tree",     "name",   r"^clkbuf_"),
    ("clock gate",     "master", r"^ICG"),
    ("scan flop",      "master", r"^SDF"),
    ("lockup latch",   "master", r"^DLL"),
    ("other flop",     "master", r"^DFF"),
    ("port buffer",    "name",   r"^(input|output)\d+$"),
    ("repair buffer",  "name",   r"^(rebuffer|load_slew)\d+$"),
    ("hold buffer",    "name",   r"^(hold|eco_hold_|bus_entry_delay_)\d+$"),
    ("scan enable",    "name",   r"^scan_enable_buffer_\d+_\d+$"),
    ("rebuilt logic",  "name",   r"^remap\d+$"),
    ("top logic",      "name",   r"^_\d+_$"),
    ("unit logic",     "name",   r"^u_\w"),
]

# Report rows: a group and the kinds it holds
GROUPS = [
    ("logic",                 ["unit logic", "top logic", "rebuilt logic"]),
    ("flops",                 ["scan flop", "lockup latch", "other flop"]),
    ("clock gates",           ["clock gate"]),
    ("clock tree buffers",    ["clock tree"]),
    ("repair buffers",        ["repair buffer", "port buffer", "hold buffer"]),
    ("scan enable tree",      ["scan enable"]),
    ("delay cells",           ["delay cell"]),
    ("spare cells",           ["spare"]),
]
APART = ["tap", "filler", "macro"]

UNIT = re.compile(r"^(u_[A-Za-z0-9_]+?)[.]")
TOP_LEVEL = "top level"
SHARED = "shared"
SPARE_REACH = 10.0

ONE_INPUT = re.compile(r"^(BUF|HB|INV|CKINV)")
RESET_PORTS = re.compile(r"^(rst_n|presetn)$")
RESET_FLOP = re.compile(r"^DFFASR")
CAUSES = [
    "bus entry",
    "scan shift",
    "functional, SRAM inputs",
    "functional, registers",
    "descriptor port",
    "reset",
    "other ports",
]


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, directions


def read_def(path):
    components = {}
    expected = None
    complete = False
    line_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                complete = True
                break
            elif expected is not None and line.lstrip().startswith("-"):
                match = line_pattern.match(line)
                if not match:
                    raise BudgetError(f"{path}: component not placed or not read: {line.strip()[:80]}")
                name, master, _, x, y = match.groups()
                components[name.replace("\\", "")] = (master, int(x), int(y))
    if not complete or units is None:
        raise BudgetError(f"{path} has no complete COMPONENTS section or no units")
    if len(components) != expected:
        raise BudgetError(f"{path}: {len(components)} components read, {expected} declared")
    return {name: (master, x / units, y / units) for name, (master, x, y) in components.items()}


def read_netlist(path, directions):
    text = Path(path).read_text()
    header = text.find(");")
    if not text.startswith("module") or header < 0:
        raise BudgetError(f"{path}: no module header")
    ports = {}
    masters = {}
    pins = {}
    declaration = re.compile(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text[header + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        match = declaration.match(statement)
        if match:
            kind, high, low, name = match.groups()
            if kind == "wire":
                continue
            if high is None:
                ports[name] = kind
            else:
                for index in range(int(low), int(high) + 1):
                    ports[f"{name}[{index}]"] = kind
            continue
        match = instance.match(statement)
        if not match:
            raise BudgetError(f"{path}: statement not read: {statement[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        if master not in directions:
            raise BudgetError(f"{path}: {name} is a {master}, which no LEF holds")
        masters[name] = master
        joined = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for offset, bit in enumerate(bits):
                    joined[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif net:
                joined[pin] = net.lstrip("\\")
        pins[name] = joined
    return ports, masters, pins


class Netlist:
    def __init__(self, ports, masters, pins, directions):
        self.ports = ports
        self.masters = masters
        self.pins = pins
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in ports.items():
            if kind == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, joined in pins.items():
            for pin, net in joined.items():
                direction = directions[masters[name]].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise BudgetError(f"{name} ({masters[name]}) has no pin {pin} in its LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise BudgetError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, net in self.pins[name].items() if (self.driver.get(net) or (0, 0))[0] == name]

    def passes(self, name):
        return name is not None and ONE_INPUT.match(self.masters[name]) and "A" in self.pins[name]

    def source(self, name):
        """Driver of a cell's input, back through one-input cells."""
        net = self.pins[name]["A"]
        while True:
            driver = self.driver.get(net)
            if driver is None:
                raise BudgetError(f"net {net} before {name} has no driver")
            if not self.passes(driver[0]):
                return driver
            net = self.pins[driver[0]]["A"]

    def ends(self, name):
        """Load pins of a cell's output, on through one-input cells."""
        found = []
        waiting = list(self.outputs(name))
        while waiting:
            for load in self.loads[waiting.pop()]:
                if self.passes(load[0]):
                    waiting.extend(self.outputs(load[0]))
                else:
                    found.append(load)
        return found


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

def kind_of(name, master):
    for kind, field, pattern in KINDS:
        if re.search(pattern, master if field == "master" else name):
            return kind
    return None


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def named_unit(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def served_units(netlist, kinds):
    """Unit of every cell whose name holds none, from the cells it serves."""
    found = {}
    tallies = {}

    def by_loads(name, trail):
        if name in tallies:
            return tallies[name]
        tally = Counter()
        for net in netlist.outputs(name):
            for load, _ in netlist.loads[net]:
                if load is None:
                    tally[TOP_LEVEL] += 1
                elif named_unit(load):
                    tally[named_unit(load)] += 1
                elif kinds[load] in ("top logic", "spare") or load in trail:
                    tally[TOP_LEVEL] += 1
                else:
                    tally += by_loads(load, trail | {load})
        tallies[name] = tally
        return tally

    def by_driver(name):
        seen = set()
        while name is not None and name not in seen and "A" in netlist.pins[name]:
            seen.add(name)
            driver = netlist.driver.get(netlist.pins[name]["A"], (None, None))[0]
            if driver is None or kinds[driver] == "top logic":
                return None
            if named_unit(driver):
                return named_unit(driver)
            name = driver
        return None

    for name, kind in kinds.items():
        if named_unit(name) or kind in ("top logic", "spare") or kind in APART:
            continue
        tally = by_loads(name, {name})
        units = {unit: count for unit, count in tally.items() if unit != TOP_LEVEL}
        if not units:
            found[name] = by_driver(name) or TOP_LEVEL
            continue
        unit, count = max(units.items(), key=lambda item: (item[1], item[0]))
        found[name] = unit if count * 2 > sum(tally.values()) else SHARED
    return found


def read_spare_plan(path):
    text = Path(path).read_text()
    values = {name: value.strip("{}").split()
              for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M)}
    if "spare_units" not in values or "spare_unit_gates" not in values:
        raise BudgetError(f"{path} sets no spare_units or spare_unit_gates")
    return values["spare_units"], values["spare_unit_gates"][0]


def spare_units(components, kinds, netlist, plan):
    """Unit of each spare cluster, in the order that the spare stage placed them."""
    unit_names, gate_pattern = plan
    clusters = defaultdict(list)
    for name, kind in kinds.items():
        if kind == "spare":
            clusters[name.split("_")[1]].append(components[name][1:])
    order = sorted(clusters, key=lambda cluster: int(cluster[1:]))
    gates = sorted(name for name in netlist.masters if fnmatch.fnmatchcase(name, gate_pattern))
    planned = [unit for unit in unit_names for _ in range(2)] + [named_unit(gate) for gate in gates]
    grid = len(order) - len(planned)
    if grid < 0 or None in planned:
        raise BudgetError(f"{len(order)} spare clusters do not fit the plan of {len(planned)} unit clusters")

    # Grid clusters serve the logic around them.
    placed = [(named_unit(name), x, y) for name, (_, x, y) in components.items() if named_unit(name)]
    chosen = dict(zip(order[grid:], planned))
    for cluster in order[:grid]:
        points = clusters[cluster]
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        near = Counter(unit for unit, x, y in placed
                       if abs(x - cx) <= SPARE_REACH and abs(y - cy) <= SPARE_REACH)
        chosen[cluster] = near.most_common(1)[0][0] if near else TOP_LEVEL
    return {name: chosen[name.split("_")[1]] for name, kind in kinds.items() if kind == "spare"}, grid


# ----------------------------------------------------------------------------
# Hold causes
# ----------------------------------------------------------------------------

def hold_cause(netlist, name):
    driver, pin = netlist.source(name)
    ends = netlist.ends(name)
    port = pin if driver is None else None
    source_master = netlist.masters[driver] if driver else ""
    end_masters = [netlist.masters[load] if load else "" for load, _ in ends]

    if (port and RESET_PORTS.match(port)) or RESET_FLOP.match(source_master) or \
            any(RESET_FLOP.match(master) for master in end_masters):
        return "reset", ends
    if port and port.startswith("wbk_in_"):
        return "bus entry", ends
    if port and port.startswith("desc_"):
        return "descriptor port", ends
    if port:
        return "other ports", ends
    if any(load is None and not end.startswith("scan_out") for load, end in ends):
        return "other ports", ends
    chained = re.match(r"^(SDF|DLL)", source_master)
    if chained and any(end == "SI" or (load is None and end.startswith("scan_out")) for load, end in ends):
        return "scan shift", ends
    if any(master.startswith("fakeram") for master in end_masters):
        return "functional, SRAM inputs", ends
    return "functional, registers", ends


# ----------------------------------------------------------------------------
# Clock and scan chains
# ----------------------------------------------------------------------------

def clock_sinks(netlist):
    """Leaf net and clock gate of every clock pin, and the tree's buffers."""
    sinks = {}
    tree = set()
    waiting = [(port, None) for port, kind in netlist.ports.items() if kind == "input" and port in ("clk", "pclk")]
    while waiting:
        net, gate = waiting.pop()
        for load, pin in netlist.loads[net]:
            if load is None:
                continue
            master = netlist.masters[load]
            if master.startswith("ICG") and pin == "CLK":
                waiting.append((netlist.pins[load]["GCLK"], load))
            elif pin == "A" and re.match(r"^(BUF|INV|CKINV)", master):
                tree.add(load)
                waiting.append((netlist.pins[load]["Y"], gate))
            elif pin in ("CLK", "clk"):
                sinks[load] = (net, gate)
    return sinks, tree


def scan_chains(netlist):
    """Elements of each chain from its scan_in port, with the cells of every link."""
    chains = []
    inputs = sorted((port for port in netlist.ports if port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    for port in inputs:
        elements = []
        net = port
        while True:
            nexts = []
            after = net
            waiting = [(net, [])]
            while waiting:
                net, crossed = waiting.pop()
                for load, pin in netlist.loads[net]:
                    if load is None:
                        if pin.startswith("scan_out"):
                            nexts.append((None, crossed))
                    elif pin == "SI" or (pin == "D" and netlist.masters[load].startswith("DLL")):
                        nexts.append((load, crossed))
                    elif pin == "A" and netlist.passes(load):
                        waiting.append((netlist.pins[load]["Y"], crossed + [load]))
            if len(nexts) != 1:
                raise BudgetError(f"chain from {port} has {len(nexts)} next elements after {after}")
            element, crossed = nexts[0]
            if element is None:
                break
            elements.append((element, crossed))
            net = netlist.pins[element].get("QN") or netlist.pins[element].get("Q")
            if net is None:
                raise BudgetError(f"chain from {port} stops at {element}")
        chains.append(elements)
    return chains


def scan_links(netlist, kinds, area, sinks):
    links = defaultdict(Counter)
    grouped = 0
    chains = scan_chains(netlist)
    for elements in chains:
        for (first, _), (second, crossed) in zip(elements, elements[1:]):
            if first not in sinks or second not in sinks:
                raise BudgetError(f"scan link {first} to {second} has no clock at one end")
            held = [cell for cell in crossed if kinds[cell] in ("delay cell", "hold buffer")]
            if sinks[first][0] == sinks[second][0]:
                label = "same leaf buffer"
            elif sinks[first][1] == sinks[second][1]:
                label = "same gate, other leaf"
            else:
                label = "other gate"
            row = links[label]
            row["links"] += 1
            row["with"] += bool(held)
            row["cells"] += len(held)
            row["area"] += sum(area[cell] for cell in held)
        grouped += len({sinks[element][1] for element, _ in elements}) - 1
    return links, grouped, len(chains)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def budget(options):
    sizes, directions = read_lefs(options.lef)
    components = read_def(options.def_file)
    netlist = Netlist(*read_netlist(options.netlist, directions), directions)

    missing = sorted({master for master, _, _ in components.values() if master not in sizes})
    if missing:
        raise BudgetError(f"no LEF size for {', '.join(missing[:5])}")
    kinds = {name: kind_of(name, master) for name, (master, _, _) in components.items()}
    unknown = sorted(name for name, kind in kinds.items() if kind is None)
    if unknown:
        raise BudgetError(f"{len(unknown)} instances of no kind, first {', '.join(unknown[:5])}")

    # Netlist and layout must hold the same logic cells
    physical = {name for name, kind in kinds.items() if kind in ("tap", "filler")}
    layout_only = sorted(set(components) - physical - set(netlist.masters))
    netlist_only = sorted(set(netlist.masters) - set(components))
    if layout_only or netlist_only:
        raise BudgetError(f"layout and netlist differ: {(layout_only + netlist_only)[:5]}")
    for name, master in netlist.masters.items():
        if components[name][0] != master:
            raise BudgetError(f"{name} is {components[name][0]} in the layout, {master} in the netlist")

    area = {name: sizes[master] for name, (master, _, _) in components.items()}

    # Totals, counted once by kind and once straight from the layout
    by_kind = Counter()
    cells_by_kind = Counter()
    for name, kind in kinds.items():
        by_kind[kind] += area[name]
        cells_by_kind[kind] += 1
    counted = [name for name, kind in kinds.items() if kind not in APART]
    total_area = sum(area[name] for name in counted)
    total_cells = len(counted)
    straight = [name for name, (master, _, _) in components.items()
                if not re.match(r"^(FILLER|DECAP|TAPCELL|fakeram)", master)]
    if len(straight) != total_cells or abs(sum(area[name] for name in straight) - total_area) > 1e-6:
        raise BudgetError("kinds do not add up to the placed standard cells")

    # Units
    units = {name: named_unit(name) for name in counted}
    units.update(served_units(netlist, kinds))
    spares, grid_clusters = spare_units(components, kinds, netlist, read_spare_plan(options.settings))
    units.update(spares)
    for name in counted:
        if units[name] is None:
            units[name] = TOP_LEVEL if kinds[name] == "top logic" else None
    lost = [name for name in counted if units.get(name) is None]
    if lost:
        raise BudgetError(f"{len(lost)} cells of no unit, first {', '.join(lost[:5])}")

    # Hold chains
    chain_cells = [name for name in counted if kinds[name] in ("delay cell", "hold buffer")]
    causes = {}
    endpoints = defaultdict(set)
    for name in chain_cells:
        cause, ends = hold_cause(netlist, name)
        causes[name] = cause
        endpoints[cause].update(ends)

    sinks, tree = clock_sinks(netlist)
    named_tree = {name for name, kind in kinds.items() if kind == "clock tree"}
    hold_named = sum(1 for name in counted if re.match(r"^(hold|eco_hold_|bus_entry_delay_)\d+$", name))

    lines = []
    write = lines.append

    # ------------------------------------------------------------------------
    write("Standard-cell area budget")
    write("")
    write(f"layout   {options.def_file}")
    write(f"netlist  {options.netlist}")
    write("")
    delay_cells = cells_by_kind["delay cell"]
    write(f"{'standard-cell area':<34}{total_area:>12,.1f} um2")
    write(f"{'placed standard cells':<34}{total_cells:>12,}")
    write(f"{'delay cells (HB masters)':<34}{delay_cells:>12,}")
    write(f"{'clock tree buffers (clkbuf_)':<34}{cells_by_kind['clock tree']:>12,}")
    write(f"{'spare cells (spare_c)':<34}{cells_by_kind['spare']:>12,}")
    write("")
    write("Standard cells are every placed cell but taps, fillers and macros.")
    write(f"{'clock tree buffers traced from clk and pclk':<44}{len(tree):>8,}")
    write(f"{'  of them not named clkbuf_':<44}{len(tree - named_tree):>8,}")
    write(f"{'clkbuf_ cells off the traced tree':<44}{len(named_tree - tree):>8,}")
    write(f"{'cells named by hold repair and the hold ECO':<44}{hold_named:>8,}")
    write("")

    # ------------------------------------------------------------------------
    write("1. By kind")
    write("")
    write(f"{'kind':<34}{'cells':>10}{'area um2':>12}{'share':>9}")
    for group, members in GROUPS:
        cells = sum(cells_by_kind[kind] for kind in members)
        group_area = sum(by_kind[kind] for kind in members)
        write(f"{group:<34}{cells:>10,}{group_area:>12,.1f}{100 * group_area / total_area:>8.1f}%")
        if len(members) > 1:
            for kind in members:
                write(f"  {kind:<32}{cells_by_kind[kind]:>10,}{by_kind[kind]:>12,.1f}")
    write(f"{'total':<34}{total_cells:>10,}{total_area:>12,.1f}{100.0:>8.1f}%")
    write("")
    for kind in APART:
        write(f"{kind + ' (apart)':<34}{cells_by_kind[kind]:>10,}{by_kind[kind]:>12,.1f}")
    with_taps = total_area + by_kind["tap"]
    write(f"{'total with taps':<34}{total_cells + cells_by_kind['tap']:>10,}{with_taps:>12,.1f}")
    write("")

    delay = [name for name in counted if kinds[name] == "delay cell"]
    origins = Counter(re.sub(r"\d+$", "", name) for name in delay)
    write("Delay cells by the name of the step that placed or resized them:")
    for origin, count in sorted(origins.items(), key=lambda item: -item[1]):
        write(f"  {origin:<32}{count:>10,}")
    write("")
    write("Delay cells by master:")
    for master in sorted({components[name][0] for name in delay}):
        chosen = [name for name in delay if components[name][0] == master]
        write(f"  {master:<32}{len(chosen):>10,}{sum(area[name] for name in chosen):>12,.1f}")
    write("")

    # ------------------------------------------------------------------------
    write("2. By unit")
    write("")
    columns = [group for group, _ in GROUPS]
    short = ["logic", "flops", "gates", "tree", "repair", "scan en", "delay", "spare"]
    group_of = {kind: group for group, members in GROUPS for kind in members}
    table = defaultdict(Counter)
    unit_cells = Counter()
    for name in counted:
        table[units[name]][group_of[kinds[name]]] += area[name]
        unit_cells[units[name]] += 1
    write(f"{'unit':<22}{'cells':>8}{'area':>10}" + "".join(f"{label:>9}" for label in short))
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        write(f"{unit:<22}{unit_cells[unit]:>8,}{sum(row.values()):>10,.1f}"
              + "".join(f"{row[column]:>9,.1f}" for column in columns))
    write(f"{'total':<22}{total_cells:>8,}{total_area:>10,.1f}"
          + "".join(f"{sum(table[unit][column] for unit in table):>9,.1f}" for column in columns))
    write("")
    write("A cell belongs to the unit that its instance name starts with. A cell")
    write("that the layout added without a unit in its name (tree, repair, port,")
    write("hold, scan enable and rebuilt cells) belongs to the unit of the cells")
    write("it serves: its loads, followed on through other such cells, where one")
    write("unit holds more than half of them, and otherwise to shared. A cell")
    write("whose loads are all ports or top-level logic takes the unit of its")
    write("driver. Spare clusters placed for a unit or a unit's clock gate belong")
    write(f"to that unit. The {grid_clusters} grid clusters take the unit with the most cells")
    write(f"within {SPARE_REACH:.0f} um of the cluster's centre in x and y. Top-level logic is")
    write("the synthesized logic outside the units.")
    write("")

    # ------------------------------------------------------------------------
    write("3. Delay cells and hold buffers by cause")
    write("")
    write(f"{'cause':<28}{'delay':>8}{'hold':>8}{'area um2':>11}{'ends':>8}")
    write(f"{'':<28}{'cells':>8}{'buffers':>8}{'':>11}{'':>8}")
    tally = defaultdict(Counter)
    for name, cause in causes.items():
        tally[cause]["delay" if kinds[name] == "delay cell" else "buffer"] += 1
        tally[cause]["area"] += area[name]
    stray = set(tally) - set(CAUSES)
    if stray:
        raise BudgetError(f"hold causes not reported: {sorted(stray)}")
    for cause in CAUSES:
        row = tally[cause]
        write(f"{cause:<28}{row['delay']:>8,}{row['buffer']:>8,}{row['area']:>11,.1f}{len(endpoints[cause]):>8,}")
    write(f"{'total':<28}{sum(row['delay'] for row in tally.values()):>8,}"
          f"{sum(row['buffer'] for row in tally.values()):>8,}"
          f"{sum(row['area'] for row in tally.values()):>11,.1f}")
    write("")
    write("Each cell is traced forward through buffers, delay cells and inverters")
    write("to its load pins (ends) and back the same way to its driver. Causes are")
    write("tested in the order: reset (rst_n or presetn, or a reset synchronizer")
    write("at either end), bus entry (from wbk_in_*), descriptor port (from")
    write("desc_*), other ports (from any other input, or to an output other than")
    write("scan_out), scan shift (to an SI pin or scan_out, from a scan flop or")
    write("lockup latch), SRAM inputs, and registers for the rest.")
    write("")

    links, grouped, chain_count = scan_links(netlist, kinds, area, sinks)
    write(f"Links of the {chain_count} scan chains by the clock of their two ends, with")
    write("the links that hold delay cells or hold buffers and those cells:")
    write("")
    write(f"{'link':<28}{'links':>8}{'with':>8}{'cells':>8}{'area um2':>11}")
    for label in ("same leaf buffer", "same gate, other leaf", "other gate"):
        row = links[label]
        write(f"{label:<28}{row['links']:>8,}{row['with']:>8,}{row['cells']:>8,}{row['area']:>11,.1f}")
    write("")
    write(f"{'gate changes along the chains':<44}{links['other gate']['links']:>8,}")
    write(f"{'the same, flops of a chain grouped by gate':<44}{grouped:>8,}")
    write("")

    Path(options.output).write_text("\n".join(lines) + "\n")
    return total_area, total_cells


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a placed layout by kind, unit and hold cause")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append",
                        help="cell and macro LEFs, by default the ASAP7 ones of the platform")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings, for the spare plan")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    if not options.lef:
        folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lef"
        options.lef = [str(folder / name) for name in LEF_NAMES]
    for path in [options.def_file, options.netlist, options.settings] + options.lef:
        if not Path(path).is_file():
            print(f"area_budget: {path} not found", file=sys.stderr)
            return 2

    try:
        total_area, total_cells = budget(options)
    except BudgetError as error:
        print(f"area_budget: {error}", file=sys.stderr)
        return 1
    print(f"area_budget: {total_cells:,} standard cells, {total_area:,.1f} um2, report in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
