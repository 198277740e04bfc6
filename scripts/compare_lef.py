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


def summary(reference, candidate):
    columns = []
    for abstract in (reference, candidate):
        pins = abstract.pins.values()
        columns.append([abstract.name] + [abstract.header.get(key, "absent") for key in HEADER_ITEMS]
                       + [len(pins), sum(sum(pin.shapes.values()) for pin in pins),
                          sum(pin.use in SUPPLY_USES for pin in pins), len(abstract.obstructed)])
    items = ("MACRO",) + HEADER_ITEMS + ("pins", "pin shapes", "supply pins", "obstructed layers")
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
    arguments = parser.parse_args()

    lines = [f"reference      {arguments.reference}",
             f"candidate      {arguments.candidate}",
             "compared       MACRO, " + ", ".join(HEADER_ITEMS) + ", pin names and order,",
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
        differences = compare(reference, candidate)
        lines.extend(summary(reference, candidate))
        lines.extend(f"    {line}" for line in differences[:LISTED])
        if len(differences) > LISTED:
            lines.append(f"    ... and {len(differences) - LISTED} more")
        if differences:
            count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
            lines.append(f"FAIL abstracts: {count} in MACRO {reference.name}")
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
