#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.03
REQUIRED_UTILIZATION = 0.60
OPEN_KEY = "floorplan-utilization"
EDGE_TOLERANCE_UM = 1.0
TOP_SIGNAL_LAYER = 7

# Port patterns by edge, and the layer where one is required
PORT_EDGES = [
    ("pix_*", "west", None),
    ("wbk_in_*", "west", None),
    ("wbk_out_*", "east", "M6"),
    ("ten_*", "north", None),
    ("desc_*", "south", None),
    ("apb_*", "south", None),
    ("irq", "south", None),
    ("scan_*", "south", None),
    ("clk", "south", None),
    ("pclk", "south", None),
    ("rst_n", "south", None),
    ("presetn", "south", None),
]

Component = collections.namedtuple("Component", "name master x y orient halo")
Pin = collections.namedtuple("Pin", "name layer x y use")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths):
    """A later file overrides an earlier one, as the flow sources them."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in Path(folder).glob("*.lef"):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    """The ';'-ended statements of a DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), float(step_x) / units))

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", entry)
        components[words[1]] = Component(
            words[1], words[2],
            float(place.group(1)) / units if place else None,
            float(place.group(2)) / units if place else None,
            place.group(3) if place else None,
            [float(value) / units for value in halo.groups()] if halo else None)

    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name] = Pin(name, layer.group(1) if layer else None,
                         float(place.group(1)) / units if place else None,
                         float(place.group(2)) / units if place else None,
                         use.group(1) if use else "SIGNAL")

    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def core_box(design):
    rows = design["rows"]
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows) + 0.27)


def check_utilization(start, settings, sizes):
    x0, y0, x1, y1 = core_box(start)
    area = 0.0
    for component in start["components"].values():
        if component.master not in sizes:
            return [f"no LEF size for {component.master}"], ""
        width, height = sizes[component.master]
        area += width * height
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = float(settings["core_utilization"][0])
    note = f"starting utilization {100 * utilization:.1f}%"
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        return [f"{note}, planned {100 * target:.0f}%"], note
    return [], note


def check_requirement(start, sizes, pending):
    """The requirements' starting utilization, whatever the settings plan.
    A miss listed in the open items is reported as open."""
    x0, y0, x1, y1 = core_box(start)
    area = sum(sizes[component.master][0] * sizes[component.master][1]
               for component in start["components"].values() if component.master in sizes)
    utilization = area / ((x1 - x0) * (y1 - y0))
    note = f"starting utilization {100 * utilization:.1f}% against the requirements' {100 * REQUIRED_UTILIZATION:.0f}%"
    if abs(utilization - REQUIRED_UTILIZATION) <= UTILIZATION_TOLERANCE:
        return [], note, False
    if OPEN_KEY in pending:
        return [], f"{note}, listed as {OPEN_KEY}", True
    return [note], note, False


def read_pending(path):
    if path is None or not Path(path).exists():
        return []
    return [line.split()[0] for line in Path(path).read_text().splitlines()
            if line.split() and not line.startswith("#")]


def macro_box(component, sizes):
    width, height = sizes[component.master]
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def check_halos(placed, settings, sizes):
    halo = float(settings["macro_halo"][0])
    faults = []
    macros = [component for component in placed["components"].values() if component.master.startswith("fakeram")]
    for macro in macros:
        if macro.halo is None or min(macro.halo) < halo - 1e-6:
            faults.append(f"{macro.name} has halo {macro.halo}, needs {halo} um on every side")
        x0, y0, x1, y1 = macro_box(macro, sizes)
        for site, row_x, row_y, count, step in placed["rows"]:
            row_x1, row_y1 = row_x + count * step, row_y + 0.27
            if row_x < x1 + halo and row_x1 > x0 - halo and row_y < y1 + halo and row_y1 > y0 - halo:
                faults.append(f"a row at ({row_x:.2f}, {row_y:.2f}) enters the keep-out of {macro.name}")
                break
    if not macros:
        faults.append("no macros found")
    return faults


def check_ports(placed):
    x0, y0, x1, y1 = placed["die"]
    faults = []
    for pin in placed["pins"].values():
        if pin.use in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PORT_EDGES if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", pin.name), rule[0])), None)
        if rule is None:
            faults.append(f"{pin.name} belongs to no interface")
            continue
        if pin.x is None:
            faults.append(f"{pin.name} is not placed")
            continue
        edges = {"west": abs(pin.x - x0), "east": abs(pin.x - x1), "south": abs(pin.y - y0), "north": abs(pin.y - y1)}
        if edges[rule[1]] > EDGE_TOLERANCE_UM:
            faults.append(f"{pin.name} at ({pin.x:.2f}, {pin.y:.2f}) is off the {rule[1]} edge")
        if rule[2] and pin.layer != rule[2]:
            faults.append(f"{pin.name} is on {pin.layer}, not {rule[2]}")
    return faults


def check_macros(placed, settings, sizes):
    faults = []
    components = placed["components"].values()
    bank_master = settings.get("bank_master", ["fakeram_256x64"])[0]
    queue_master = settings.get("queue_master", ["fakeram7_64x256"])[0]
    rows = int(settings.get("bank_rows", ["2"])[0])
    banks = sorted((c for c in components if c.master == bank_master), key=lambda c: (c.x, c.y))
    queues = [c for c in components if c.master == queue_master]
    if len(banks) != 8 or len(queues) != 2:
        return [f"found {len(banks)} line buffer banks ({bank_master}) and {len(queues)} descriptor macros "
                f"({queue_master}), planned 8 and 2"]
    for macro in banks + queues:
        if macro.orient not in ("N", "FN"):
            faults.append(f"{macro.name} is {macro.orient}; only R0 (N) and MY (FN) are allowed")

    # Rows of banks, MY on the west and R0 on the east side of each pair
    columns = [banks[index:index + rows] for index in range(0, 8, rows)]
    for index, column in enumerate(columns):
        wanted = "FN" if index % 2 == 0 else "N"
        if len({macro.x for macro in column}) != 1:
            faults.append(f"banks {[m.name for m in column]} do not share a column")
        if any(macro.orient != wanted for macro in column):
            faults.append(f"column {index} of the line buffers is not {wanted}")
    x0, y0, x1, y1 = core_box(placed)
    if min(macro.y for macro in banks) > y0 + 0.5:
        faults.append("the line buffers do not stand against the south edge")
    if len({macro.y for macro in banks}) != rows:
        faults.append(f"the line buffers stand in {len({macro.y for macro in banks})} rows, planned {rows}")

    # Descriptor macros stacked against the east edge, pins facing west
    for macro in queues:
        if abs(macro_box(macro, sizes)[2] - x1) > 0.5 or macro.orient != "N":
            faults.append(f"{macro.name} is not R0 against the east edge")
    return faults


def trace_chain(placed, chain, masters):
    """Flop count of the chain from scan_in[chain], or a fault."""
    pin_of = collections.defaultdict(list)
    for net, connections in placed["nets"].items():
        for connection in connections:
            pin_of[connection].append(net)
    net_of = {connection: nets[0] for connection, nets in pin_of.items()}

    def successors(net, seen):
        """Chain pins reached from a net, through buffers and inverters."""
        found = []
        for owner, pin in placed["nets"].get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append((owner, pin))
                continue
            master = masters.get(owner, "")
            if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                found.append((owner, pin))
            elif master.startswith(("BUF", "INV", "HB")) and pin == "A" and owner not in seen:
                seen.add(owner)
                found += successors(net_of.get((owner, "Y")), seen)
        return found

    net = net_of.get(("PIN", f"scan_in[{chain}]"))
    flops = 0
    visited = set()
    while net is not None:
        following = successors(net, set())
        if len(following) != 1:
            return None, f"chain {chain} forks or stops at net {net} ({len(following)} successors)"
        owner, pin = following[0]
        if owner == "PIN":
            if pin != f"scan_out[{chain}]":
                return None, f"chain {chain} ends at {pin}"
            return flops, None
        if owner in visited:
            return None, f"chain {chain} loops at {owner}"
        visited.add(owner)
        if masters[owner].startswith("SDFH"):
            flops += 1
            net = net_of.get((owner, "QN"))
        else:
            net = net_of.get((owner, "Q"))
    return None, f"chain {chain} has an open link after {flops} flops"


def check_chains(placed, settings):
    count = int(settings["scan_chains"][0])
    masters = {name: component.master for name, component in placed["components"].items()}
    lengths, faults = [], []
    for chain in range(count):
        length, fault = trace_chain(placed, chain, masters)
        if fault:
            faults.append(fault)
        else:
            lengths.append(length)
    if f"scan_in[{count}]" in placed["pins"]:
        faults.append(f"more scan inputs than the {count} planned chains")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    unchained = sum(master.startswith("SDFH") for master in masters.values()) - sum(lengths)
    if not faults and unchained:
        faults.append(f"{unchained} scan flops are on no chain")
    note = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops" if lengths else ""
    return faults, note


def check_layers(settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        for layer in settings.get(key, ["missing"]):
            match = re.fullmatch(r"M(\d+)", layer)
            if not match or int(match.group(1)) > TOP_SIGNAL_LAYER:
                faults.append(f"{key} allows {layer}; signals route on M1 to M{TOP_SIGNAL_LAYER}")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before placement, scan flops in")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--settings", required=True, nargs="+", help="the layout settings, in the order sourced")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--pending", help="the sign-off open items")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        if not sizes:
            raise FileNotFoundError(f"no LEF in {arguments.lef}")
        start = read_def(arguments.start)
        placed = read_def(arguments.placed)
        pending = read_pending(arguments.pending)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 2

    utilization, utilization_note = check_utilization(start, settings, sizes)
    chains, chains_note = check_chains(placed, settings)
    requirement, requirement_note, opened = check_requirement(start, sizes, pending)
    results = [
        ("utilization", utilization, utilization_note),
        ("outline target", requirement, requirement_note),
        ("halos", check_halos(placed, settings, sizes), ""),
        ("ports", check_ports(placed), ""),
        ("macros", check_macros(placed, settings, sizes), ""),
        ("scan chains", chains, chains_note),
        ("routing layers", check_layers(settings), ""),
    ]
    for name, faults, note in results:
        verdict = "FAIL" if faults else "OPEN" if name == "outline target" and opened else "PASS"
        print(f"{verdict} {name}{': ' + note if note else ''}")
        for fault in faults[:10]:
            print(f"    {fault}")
        if len(faults) > 10:
            print(f"    and {len(faults) - 10} more")
    failed = sum(bool(faults) for _, faults, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
