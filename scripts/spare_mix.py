#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_mix.py    Cell kinds of the control logic, as spare kinds
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

CONTROL_UNITS = ("u_sequencer", "u_descriptor_port", "u_descriptor_queue", "u_pixel_input")
ENABLE_REGISTER = re.compile(r"\.(\w*wake\w*|\w*_enable|unit_enable)(\[\d+\])?\$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*(\w+?)x\w*_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)")

# Synthesized functions by the spare kind that replaces them, first match
KINDS = [
    ("inv",   r"^INV$"),
    ("buf",   r"^BUF$"),
    ("xor2",  r"^(XOR|XNOR|FA|HA)"),
    ("ao21",  r"^AO(21|211|221)$"),
    ("ao22",  r"^(AO\d+|MAJ)"),
    ("aoi21", r"^AOI"),
    ("oai21", r"^OAI"),
    ("oa21",  r"^OA\d+"),
    ("nand2", r"^NAND"),
    ("nor2",  r"^NOR"),
    ("and2",  r"^AND"),
    ("or2",   r"^OR"),
]


def spare_kind(function):
    for kind, pattern in KINDS:
        if re.match(pattern, function):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/synth/bufflehead_rsz.v")
    parser.add_argument("--slots", type=int, default=11, help="cells of a cluster shared out by kind")
    options = parser.parse_args()

    path = Path(options.netlist)
    if not path.exists():
        print(f"spare_mix: {path} not found", file=sys.stderr)
        return 2
    cells = {}
    driver = {}
    for function, name, pins in INSTANCE.findall(path.read_text()):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name.lstrip("\\")] = (function, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = name.lstrip("\\")
    if not cells:
        print(f"spare_mix: no cells read from {path}", file=sys.stderr)
        return 2

    # Logic of the control units
    chosen = {name for name, (function, _) in cells.items()
              if name.split(".", 1)[0] in CONTROL_UNITS}

    # Fan-in cones of the wake and enable registers, up to registers and ports
    registers = [name for name, (function, _) in cells.items()
                 if function.startswith("DFF") and ENABLE_REGISTER.search(name)]
    waiting = [cells[name][1].get("D") for name in registers]
    cone = set()
    while waiting:
        source = driver.get(waiting.pop())
        if source is None or source in cone or cells[source][0].startswith(("DFF", "ICG")):
            continue
        cone.add(source)
        waiting += [net for pin, net in cells[source][1].items() if pin not in OUTPUT_PINS]
    outside = len(cone - chosen)
    chosen |= cone

    counts = collections.Counter()
    unmapped = collections.Counter()
    for name in chosen:
        function = cells[name][0]
        if function.startswith(("DFF", "ICG", "TIE", "fakeram")):
            continue
        kind = spare_kind(function)
        if kind is None:
            unmapped[function] += 1
        else:
            counts[kind] += 1
    if unmapped:
        print(f"spare_mix: no spare kind for {dict(unmapped)}", file=sys.stderr)
        return 1

    # Slots shared out by the largest remainder
    total = sum(counts.values())
    quotas = {kind: options.slots * count / total for kind, count in counts.items()}
    slots = {kind: int(quota) for kind, quota in quotas.items()}
    for kind in sorted(quotas, key=lambda kind: quotas[kind] - slots[kind], reverse=True):
        if sum(slots.values()) >= options.slots:
            break
        slots[kind] += 1

    print(f"enable registers     {len(registers)}")
    print(f"cells in their cones {len(cone)}, {outside} outside the control units")
    print(f"logic cells          {total}")
    print(f"{'kind':<8} {'cells':>6} {'share':>7} {'slots':>6}")
    for kind, count in counts.most_common():
        print(f"{kind:<8} {count:>6} {100 * count / total:>6.1f}% {slots[kind]:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
