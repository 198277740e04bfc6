#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py    Slot compatibility of two abstracts of one block
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

LISTED = 40
SUPPLY_USES = ("POWER", "GROUND")
HEADER_ITEMS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
SIDES = ("west", "east", "south", "north")

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
PATTERNS = {
    "MACRO": re.compile(r"MACRO\s+(\S+)"),
    "END": re.compile(r"END(?:\s+(\S+))?"),
    "CLASS": re.compile(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;"),
    "FOREIGN": re.compile(rf"FOREIGN\s+(\S+(?:\s+{NUMBER}\s+{NUMBER}(?:\s+\w+)?)?)\s*;"),
    "ORIGIN": re.compile(rf"ORIGIN\s+({NUMBER}\s+{NUMBER})\s*;"),
    "SIZE": re.compile(rf"SIZE\s+({NUMBER}\s+BY\s+{NUMBER})\s*;"),
    "SYMMETRY": re.compile(r"SYMMETRY\s+((?:(?:X|Y|R90)\s*)+);"),
    "PIN": re.compile(r"PIN\s+(\S+)"),
    "DIRECTION": re.compile(r"DIRECTION\s+(INPUT|OUTPUT(?:\s+TRISTATE)?|INOUT|FEEDTHRU)\s*;"),
    "USE": re.compile(r"USE\s+(SIGNAL|ANALOG|POWER|GROUND|CLOCK)\s*;"),
    "PORT": re.compile(r"PORT"),
    "OBS": re.compile(r"OBS"),
    "LAYER": re.compile(r"LAYER\s+(\S+)\s*;"),
    "RECT": re.compile(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;"),
}

# Statements accepted in each part of the MACRO. Any other line stops the
# comparison, so that nothing in the abstract is passed over unread.
ALLOWED = {
    "macro": HEADER_ITEMS + ("PIN", "OBS", "END"),
    "pin": ("DIRECTION", "USE", "PORT", "END"),
    "port": ("LAYER", "RECT", "END"),
    "obs": ("LAYER", "RECT", "END"),
}


class AbstractError(Exception):
    pass


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.shapes = Counter()


class Abstract:
    def __init__(self):
        self.name = None
        self.header = {}
        self.pins = {}
        self.obstructed = set()


def exact(value):
    """A LEF number without trailing zeros, so that 0.0840 and 0.084 compare equal."""
    return format(Decimal(value).normalize(), "f")


def rectangle(found):
    x1, y1, x2, y2 = (Decimal(found.group(index)) for index in range(1, 5))
    return " ".join(exact(value) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def statement(line, state):
    for key in ALLOWED[state]:
        found = PATTERNS[key].fullmatch(line)
        if found:
            return key, found
    return None, None


def header_text(key, found):
    words = found.group(1).split()
    if key == "SYMMETRY":
        return " ".join(sorted(words))
    return " ".join(exact(word) if re.fullmatch(NUMBER, word) else word for word in words)


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_abstract(path):
    """Header, pins in the listed order and obstructed layers of the one MACRO."""
    abstract = Abstract()
    state = "outside"
    pin_name = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if state == "outside":
            found = PATTERNS["MACRO"].fullmatch(line)
            if found and abstract.name:
                raise AbstractError(f"{path}:{number}: a second MACRO {found.group(1)}")
            if found:
                abstract.name = found.group(1)
                state = "macro"
            continue

        key, found = statement(line, state)
        if key is None:
            raise AbstractError(f"{path}:{number}: cannot read '{line}'")

        if state == "macro" and key in HEADER_ITEMS:
            if key in abstract.header:
                raise AbstractError(f"{path}:{number}: a second {key}")
            abstract.header[key] = header_text(key, found)
        elif key == "PIN":
            pin_name = found.group(1)
            if pin_name in abstract.pins:
                raise AbstractError(f"{path}:{number}: a second PIN {pin_name}")
            abstract.pins[pin_name] = Pin()
            state = "pin"
        elif key == "OBS":
            state = "obs"
        elif key in ("DIRECTION", "USE"):
            pin = abstract.pins[pin_name]
            if getattr(pin, key.lower()) is not None:
                raise AbstractError(f"{path}:{number}: a second {key} in PIN {pin_name}")
            setattr(pin, key.lower(), " ".join(found.group(1).split()))
        elif key == "PORT":
            state = "port"
        elif key == "LAYER":
            layer = found.group(1)
            if state == "obs":
                abstract.obstructed.add(layer)
        elif key == "RECT":
            if layer is None:
                raise AbstractError(f"{path}:{number}: RECT before any LAYER")
            if state == "port":
                abstract.pins[pin_name].shapes[f"{layer} {rectangle(found)}"] += 1
        else:
            closing = {"macro": abstract.name, "pin": pin_name}.get(state)
            if found.group(1) != closing:
                raise AbstractError(f"{path}:{number}: '{line}' does not close the open {state.upper()}")
            state = {"macro": "outside", "pin": "macro", "port": "pin", "obs": "macro"}[state]
            layer = None

    if abstract.name is None:
        raise AbstractError(f"{path} holds no MACRO")
    if state != "outside":
        raise AbstractError(f"{path} ends inside MACRO {abstract.name}")
    if "SIZE" not in abstract.header:
        raise AbstractError(f"{path}: MACRO {abstract.name} has no SIZE")
    if not abstract.pins:
        raise AbstractError(f"{path}: MACRO {abstract.name} has no PIN")
    return abstract


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_list(shapes):
    if not shapes:
        return "none"
    listed = sorted(shapes.elements())
    more = f" (+{len(listed) - 1} more)" if len(listed) > 1 else ""
    return listed[0] + more


def supply_text(abstract):
    pins = [f"{name} {pin.use}" for name, pin in abstract.pins.items() if pin.use in SUPPLY_USES]
    return ", ".join(pins) or "none"


def compare(reference, candidate):
    differences = []

    def differ(item, ours, theirs):
        if ours != theirs:
            differences.append(f"{item}: {ours} in reference, {theirs} in candidate")

    differ("MACRO", reference.name, candidate.name)
    for key in HEADER_ITEMS:
        differ(key, reference.header.get(key, "absent"), candidate.header.get(key, "absent"))

    differences += [f"pin {name}: missing in candidate" for name in reference.pins if name not in candidate.pins]
    differences += [f"pin {name}: only in candidate" for name in candidate.pins if name not in reference.pins]

    shared = [name for name in reference.pins if name in candidate.pins]
    for name in shared:
        ours = reference.pins[name]
        theirs = candidate.pins[name]
        differ(f"pin {name} DIRECTION", ours.direction, theirs.direction)
        differ(f"pin {name} USE", ours.use, theirs.use)
        if ours.shapes != theirs.shapes:
            differences.append(f"pin {name}: shape {shape_list(ours.shapes - theirs.shapes)} in reference, "
                               f"{shape_list(theirs.shapes - ours.shapes)} in candidate")

    listed = [name for name in candidate.pins if name in reference.pins]
    for position, (ours, theirs) in enumerate(zip(shared, listed), 1):
        differ(f"pin order, shared pin {position}", ours, theirs)

    differ("supply pins", supply_text(reference), supply_text(candidate))

    # Obstruction shapes follow the routing inside the block, which differs between grades.
    differ("obstructed layers", " ".join(sorted(reference.obstructed - candidate.obstructed)) or "none",
           " ".join(sorted(candidate.obstructed - reference.obstructed)) or "none")
    return differences


class Placement:
    def __init__(self, side, layers, sizes, along):
        self.side = side
        self.layers = layers
        self.sizes = sizes
        self.along = along


def placement(abstract, pin):
    """Side, layers, shape sizes and centre along the side of one pin."""
    width, height = (Decimal(value) for value in abstract.header["SIZE"].split(" BY "))
    origin_x, origin_y = (Decimal(value) for value in abstract.header.get("ORIGIN", "0 0").split())
    sides = set()
    layers = set()
    sizes = []
    boxes = []
    for shape in pin.shapes.elements():
        layer, *corners = shape.split()
        x0, y0, x1, y1 = (Decimal(value) for value in corners)
        x0, x1, y0, y1 = x0 + origin_x, x1 + origin_x, y0 + origin_y, y1 + origin_y
        sides.update(side for side, touches in
                     zip(SIDES, (x0 == 0, x1 == width, y0 == 0, y1 == height)) if touches)
        layers.add(layer)
        sizes.append(f"{layer} {exact(x1 - x0)} x {exact(y1 - y0)}")
        boxes.append((x0, y0, x1, y1))
    side = " and ".join(sorted(sides)) or "none"
    along = None
    if len(sides) == 1 and boxes:
        axis = 1 if side in ("west", "east") else 0
        along = (min(box[axis] for box in boxes) + max(box[axis + 2] for box in boxes)) / 2
    return Placement(side, " ".join(sorted(layers)) or "none", ", ".join(sorted(sizes)) or "none", along)


def compare_free(reference, candidate):
    """Pins alike in side, layer, size and order, wherever they lie on the outline."""
    differences = []

    def differ(item, ours, theirs):
        if ours != theirs:
            differences.append(f"{item}: {ours} in reference, {theirs} in candidate")

    differ("MACRO", reference.name, candidate.name)
    for key in HEADER_ITEMS:
        if key != "SIZE":
            differ(key, reference.header.get(key, "absent"), candidate.header.get(key, "absent"))

    differences += [f"pin {name}: missing in candidate" for name in reference.pins if name not in candidate.pins]
    differences += [f"pin {name}: only in candidate" for name in candidate.pins if name not in reference.pins]

    shared = [name for name in reference.pins if name in candidate.pins]
    places = {}
    for name in shared:
        ours = reference.pins[name]
        theirs = candidate.pins[name]
        differ(f"pin {name} DIRECTION", ours.direction, theirs.direction)
        differ(f"pin {name} USE", ours.use, theirs.use)
        ours_placed = placement(reference, ours)
        theirs_placed = placement(candidate, theirs)
        differ(f"pin {name} layer", ours_placed.layers, theirs_placed.layers)
        if ours.use in SUPPLY_USES or theirs.use in SUPPLY_USES:
            continue
        for label, placed in (("reference", ours_placed), ("candidate", theirs_placed)):
            if placed.side == "none":
                differences.append(f"pin {name}: on no edge in {label}")
            elif placed.along is None:
                differences.append(f"pin {name}: on the {placed.side} edges in {label}, not on one side")
        differ(f"pin {name} side", ours_placed.side, theirs_placed.side)
        if ours_placed.layers == theirs_placed.layers:
            differ(f"pin {name} shape size", ours_placed.sizes, theirs_placed.sizes)
        places[name] = (ours_placed, theirs_placed)

    for side in SIDES:
        names = [name for name, (ours, theirs) in places.items()
                 if ours.side == theirs.side == side and ours.along is not None]
        ours = sorted(names, key=lambda name: (places[name][0].along, name))
        theirs = sorted(names, key=lambda name: (places[name][1].along, name))
        for position, (our_name, their_name) in enumerate(zip(ours, theirs), 1):
            differ(f"pin order on the {side} side, pin {position}", our_name, their_name)

    differ("supply pins", supply_text(reference), supply_text(candidate))
    differ("obstructed layers", " ".join(sorted(reference.obstructed - candidate.obstructed)) or "none",
           " ".join(sorted(candidate.obstructed - reference.obstructed)) or "none")
    return differences


def side_counts(abstract):
    counts = dict.fromkeys(SIDES + ("other",), 0)
    for pin in abstract.pins.values():
        if pin.use not in SUPPLY_USES:
            side = placement(abstract, pin).side
            counts[side if side in SIDES else "other"] += 1
    return [counts[side] for side in SIDES + ("other",)]


def summary(reference, candidate, sides=False):
    columns = []
    for abstract in (reference, candidate):
        pins = abstract.pins.values()
        columns.append([abstract.name] + [abstract.header.get(key, "absent") for key in HEADER_ITEMS]
                       + [len(pins), sum(sum(pin.shapes.values()) for pin in pins),
                          sum(pin.use in SUPPLY_USES for pin in pins), len(abstract.obstructed)]
                       + (side_counts(abstract) if sides else []))
    items = ("MACRO",) + HEADER_ITEMS + ("pins", "pin shapes", "supply pins", "obstructed layers")
    if sides:
        items += tuple(f"{side} side pins" for side in SIDES) + ("pins off one side",)
    lines = [f"{'item':<18} {'reference':>20} {'candidate':>20}"]
    for item, ours, theirs in zip(items, *columns):
        lines.append(f"{item:<18} {ours:>20} {theirs:>20}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF abstract the slot was planned with")
    parser.add_argument("--candidate", required=True, help="LEF abstract of the other speed grade")
    parser.add_argument("--output", required=True, help="report file")
    parser.add_argument("--positions", choices=("exact", "free"), default="exact",
                        help="free lets the outline size and the pin positions differ")
    arguments = parser.parse_args()
    free = arguments.positions == "free"

    lines = [f"reference      {arguments.reference}",
             f"candidate      {arguments.candidate}"]
    if free:
        lines += ["positions      free (the outline size and the pin positions may differ)",
                  "compared       MACRO, CLASS, FOREIGN, ORIGIN, SYMMETRY, pin names, DIRECTION,",
                  "               USE, side, layer and shape size of each signal pin, order of",
                  "               the signal pins along each side, supply pins by name, USE and",
                  "               layer, obstructed layers",
                  "not compared   SIZE (both listed), pin positions, supply pin shapes, the order",
                  "               of the pins in the file, obstruction shapes"]
    else:
        lines += ["compared       MACRO, " + ", ".join(HEADER_ITEMS) + ", pin names and order,",
                  "               DIRECTION, USE, pin shapes (layer and RECT, exact), supply pins,",
                  "               obstructed layers",
                  "not compared   obstruction shapes, which follow the routing inside the block"]
    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
    except (OSError, ValueError, AbstractError) as error:
        lines.append(f"FAIL cannot compare abstracts: {error}")
        status = 2
    else:
        differences = compare_free(reference, candidate) if free else compare(reference, candidate)
        lines.extend(summary(reference, candidate, sides=free))
        lines.extend(f"    {line}" for line in differences[:LISTED])
        if len(differences) > LISTED:
            lines.append(f"    ... and {len(differences) - LISTED} more")
        if differences:
            count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
            lines.append(f"FAIL abstracts: {count} in MACRO {reference.name}"
                         + (" with positions free" if free else ""))
        elif free:
            lines.append(f"PASS abstracts: MACRO {reference.name} keeps the side, layer, size and order "
                         f"of every pin, {len(reference.pins)} pins compared with positions free")
        else:
            lines.append(f"PASS abstracts: MACRO {reference.name} fits the same slot, "
                         f"{len(reference.pins)} pins compared")
        status = 1 if differences else 0

    report = "\n".join(lines) + "\n"
    print(report, end="")
    try:
        Path(arguments.output).write_text(report)
    except OSError as error:
        print(f"FAIL cannot write the report: {error}")
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
