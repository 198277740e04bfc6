#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Read-back checks of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from view_reports import read_report

# Slack of a view against the flat timing, in ps. A timing model and the
# self-contained constraints may be pessimistic by the clock reconvergence
# credit that the flat timing takes on each interface's worst path between
# the reference register and the port register, which the flat report
# gives, and by rounding. Rows without a credit keep the fixed bound. The
# bounded ports' rows may be pessimistic by the clock terms that the bounds
# around the model leave, derived path by path from the flat reports. The
# model is also held to the optimism bound on every interface port alone.
PESSIMISM_PS = 12.0
OPTIMISM_PS = 1.0
ROUNDING_PS = 1.5

# Ports bounded without clock latency in the functional mode. The model's
# read-back must find a timed path for each.
BOUNDED = (("scan", "input", "setup"), ("scan", "output", "setup"), ("reset", "input", "setup"))

POWER_RUNS = ("idle", "halfload", "workload")
EDGES = ("west", "east", "north", "south")


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def compare(flat, view, keys, pessimism=lambda key: PESSIMISM_PS):
    rows = []
    faults = []
    for key in keys:
        reference = flat["slack"].get(key)
        value = view["slack"].get(key)
        name = " ".join(key)
        if reference is None or value is None:
            shown = ["none" if x is None else f"{x:.1f}" for x in (reference, value)]
            faults.append(f"{name}: no timed path (flat {shown[0]}, view {shown[1]})")
            rows.append((key, reference, value, None, None))
            continue
        difference = value - reference
        allowed = pessimism(key)
        rows.append((key, reference, value, difference, allowed))
        if not -allowed <= difference <= OPTIMISM_PS:
            faults.append(f"{name}: {value:.1f} ps against {reference:.1f} ps flat, "
                          f"{allowed:.1f} ps allowed")
    return rows, faults


def table(rows):
    lines = [f"{'interface':<11} {'side':<7} {'check':<6} {'flat':>9} {'view':>9} {'diff':>7} {'allowed':>8}"]
    for (name, side, check), reference, value, difference, allowed in rows:
        cells = [f"{x:9.1f}" if x is not None else f"{'none':>9}" for x in (reference, value)]
        change = f"{difference:+7.1f}" if difference is not None else f"{'-':>7}"
        limit = f"{-allowed:8.1f}" if allowed is not None else f"{'-':>8}"
        lines.append(f"{name:<11} {side:<7} {check:<6} {cells[0]} {cells[1]} {change} {limit}")
    return lines


def check_model(options):
    flat = read_report(options.flat)
    top = read_report(options.view)
    if not options.terms:
        raise ValueError("the model check needs the insertion of the bounded ports' registers")
    terms = read_report(options.terms, slack=False)
    keys = [key for key in flat["slack"] if key[0] != "block"]
    keys += [key for key in BOUNDED if key not in keys]

    def pessimism(key):
        if key in BOUNDED:
            return bounded_pessimism(flat, terms, key) + ROUNDING_PS
        credit = flat["credit"].get(key)
        if credit is None:
            raise ValueError(f"flat report: no reconvergence credit for {' '.join(key)}")
        return credit + ROUNDING_PS

    try:
        rows, faults = compare(flat, top, keys, pessimism)
        lines = table(rows)
        port_lines, port_faults = compare_ports(flat, top)
        lines += port_lines
        faults += port_faults
        for key in BOUNDED:
            if flat["slack"].get(key) is not None:
                pair_lines, pair_faults = compare_pairs(flat, terms, top, key)
                lines += pair_lines
                faults += pair_faults
    except ValueError as error:
        return [], [str(error)]
    return lines, faults


def compare_ports(flat, view):
    """Optimism of the model on each interface port alone. Only the upper
    bound applies, because a port's reconvergence credit is not reported."""
    if not flat["pin"]:
        raise ValueError("flat report: no port rows")
    faults = []
    worst = None
    compared = untimed = 0
    for key in sorted(set(flat["pin"]) | set(view["pin"])):
        name = " ".join(key)
        if key not in flat["pin"] or key not in view["pin"]:
            faults.append(f"port {name}: no row in the {'view' if key in flat['pin'] else 'flat report'}")
            continue
        reference, value = flat["pin"][key], view["pin"][key]
        if reference is None and value is None:
            untimed += 1
            continue
        if reference is None or value is None:
            shown = ["none" if x is None else f"{x:.1f}" for x in (reference, value)]
            faults.append(f"port {name}: timed on one side only (flat {shown[0]}, view {shown[1]})")
            continue
        compared += 1
        difference = value - reference
        if worst is None or difference > worst[0]:
            worst = (difference, name)
        if difference > OPTIMISM_PS:
            faults.append(f"port {name}: {value:.1f} ps against {reference:.1f} ps flat")
    shown = "none" if worst is None else f"{worst[0]:+.1f} ({worst[1]})"
    return [f"{'ports':<11} {compared} port checks compared, {untimed} untimed on both sides, "
            f"most optimistic {shown}"], faults


# Messages of the timing tool while it reads the constraints, between the two
# lines that the session prints around read_sdc
def constraint_messages(log):
    text = Path(log).read_text(errors="replace")
    start = text.find("views: reading constraints")
    end = text.find("views: constraints read")
    if start < 0 or end < start:
        raise ValueError(f"{log} does not show the constraints read to the end")
    return [line for line in text[start:end].splitlines()
            if re.search(r"\b(WARNING|ERROR|Error|Warning)\b", line)]


def block_credit(flat, view, key):
    """Credit of the interface row that holds the block's worst path on both
    sides, or None where no such row matches."""
    check = key[2]
    for row, value in flat["slack"].items():
        if row[0] == "block" or row[2] != check or row not in flat["credit"]:
            continue
        if value == flat["slack"].get(key) and view["slack"].get(row) == view["slack"].get(key):
            return flat["credit"][row]
    return None


def check_sdc(options):
    flat = read_report(options.flat)
    view = read_report(options.view)
    # The constraint files fix each clock's arrival at the reference register,
    # so they lose the reconvergence credit like a model does. The block's
    # worst path may be a port path, and then its row takes that port row's
    # credit.
    def pessimism(key):
        credit = flat["credit"].get(key)
        if credit is None and key[0] == "block":
            credit = block_credit(flat, view, key)
        return PESSIMISM_PS if credit is None else credit + ROUNDING_PS

    rows, faults = compare(flat, view, list(flat["slack"]), pessimism)
    messages = constraint_messages(options.log)
    faults += [f"while reading: {line}" for line in messages]
    return table(rows) + [f"messages while reading: {len(messages)}"], faults


# ----------------------------------------------------------------------------
# Bounded ports
# ----------------------------------------------------------------------------

def insertion(report, register, edge, drive):
    value = report["arrival"].get((register, edge, drive))
    if value is None:
        raise ValueError(f"no {edge} insertion of {register} with the {drive} drive")
    return value


def bounded_pairs(flat, terms, key):
    """Worst flat slack of each port and clock of one bounded row, and the
    most that the model with its bounds can read below it, in ps.

    Each port and clock has one bound around the model, set from the clock
    insertion K of the register on its worst path. The model has one arc for
    the port and clock, the worst over its registers r, and each register's
    insertion J(r) in it follows the clock slew at the model's pin but leaves
    out the delay of the cell that drives the pin. An input then reads
    pessimistic by the largest K - J(r) - (slack(r) - worst slack), with K
    taken with the driving cell, and an output by the largest
    J(r) - K - (slack(r) - worst slack), with K taken at an ideal edge."""
    name, side, _ = key
    edge = "early" if side == "input" else "late"
    ports = [port for port, (group, port_side, _) in flat["group"].items()
             if group == name and port_side == side]
    if not ports:
        raise ValueError(f"flat report: no port of {name} {side}")
    pairs = {}
    for port in ports:
        listed = {clock: registers for (listed, clock), registers in flat["path"].items()
                  if listed == port}
        count = sum(len(registers) for registers in listed.values())
        if count != flat["group"][port][2]:
            raise ValueError(f"flat report: {port} lists {count} paths, not {flat['group'][port][2]}")
        for clock, registers in listed.items():
            worst = min(registers, key=registers.get)
            least = registers[worst]
            if side == "input":
                bound = insertion(flat, worst, edge, "cell")
                excess = max(bound - insertion(terms, register, edge, "transition") - (slack - least)
                             for register, slack in registers.items())
            else:
                bound = insertion(terms, worst, edge, "ideal")
                excess = max(insertion(terms, register, edge, "transition") - bound - (slack - least)
                             for register, slack in registers.items())
            reported = flat["port"].get((port, clock))
            if reported is None or abs(reported - least) > 0.15:
                raise ValueError(f"flat report: the paths of {port} and {clock} give {least:.1f} ps, "
                                 f"its port row {reported}")
            pairs[(port, clock)] = (least, excess)
    return pairs


def bounded_pessimism(flat, terms, key):
    """Most that one bounded row can read below the flat timing, in ps."""
    pairs = bounded_pairs(flat, terms, key).values()
    worst = min(least for least, _ in pairs)
    if abs(worst - flat["slack"][key]) > 0.15:
        raise ValueError(f"flat report: the paths of {' '.join(key)} give {worst:.1f} ps, "
                         f"the slack row {flat['slack'][key]:.1f} ps")
    return worst - min(least - excess for least, excess in pairs)


def compare_pairs(flat, terms, view, key):
    """The same comparison for each port and clock of one bounded row."""
    faults = []
    pairs = bounded_pairs(flat, terms, key)
    for (port, clock), (least, excess) in sorted(pairs.items()):
        value = view["port"].get((port, clock))
        allowed = excess + ROUNDING_PS
        if value is None:
            faults.append(f"{port} {clock} setup: no timed path (flat {least:.1f})")
        elif not -allowed <= value - least <= OPTIMISM_PS:
            faults.append(f"{port} {clock} setup: {value:.1f} ps against {least:.1f} ps flat, "
                          f"{allowed:.1f} ps allowed")
    name, side, _ = key
    return [f"{'pairs':<11} {name:<7} {side:<6} {len(pairs)} ports and clocks compared"], faults


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def check_lef(options):
    lines = Path(options.view).read_text().splitlines()
    values = {}
    for line in lines:
        words = line.split(None, 1)
        if len(words) == 2:
            values.setdefault(words[0], []).append(words[1])
    faults = []
    needed = ("size", "routed_nets", "unrouted_nets", "violations", "opens",
              "interior_pins", "supply_vias")
    missing = [key for key in needed if key not in values]
    if missing:
        raise ValueError(f"{options.view} lacks {', '.join(missing)}")
    for edge in EDGES:
        if not any(entry.split()[0] == edge for entry in values.get("edge", [])):
            faults.append(f"no pin on the {edge} edge")
        if not any(entry.split()[0] == edge for entry in values.get("net", [])):
            faults.append(f"no net to the {edge} edge")
    for key in ("unrouted_nets", "violations", "opens", "interior_pins"):
        if int(values[key][0].split()[0]) != 0:
            faults.append(f"{key.replace('_', ' ')}: {values[key][0]}")
    if int(values["routed_nets"][0]) < len(EDGES):
        faults.append(f"only {values['routed_nets'][0]} nets routed")
    for entry in values["supply_vias"]:
        net, count = entry.split()[:2]
        if int(count) == 0:
            faults.append(f"no via reaches the {net} pins")
    for entry in values.get("supply_pin", []):
        words = entry.split()
        if int(words[-1]) == 0:
            faults.append(f"supply pin shape {' '.join(words[:-1])} has no via")
    if "supply_pin" not in values:
        faults.append("no supply pin shape found")
    return lines, faults


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def check_power(options):
    folder = Path(options.view)
    reports = sorted(folder.glob("*.rpt"))
    names = [path.stem for path in reports]
    faults = [f"no {run}.rpt" for run in POWER_RUNS if run not in names]
    lines = []
    for path in reports:
        text = path.read_text()
        if not text.strip():
            faults.append(f"{path.name} is empty")
        lines.append(f"{path.name:<20} {len(text.splitlines()):6d} lines")
    return lines, faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CHECKS = {"model": check_model, "sdc": check_sdc, "lef": check_lef, "power": check_power}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--view", required=True, help="report or folder of the view's read-back")
    parser.add_argument("--flat", help="flat timing of the routed block")
    parser.add_argument("--log", help="log of the session that read the constraints")
    parser.add_argument("--terms", help="insertion of the bounded ports' registers without the driving cell")
    parser.add_argument("--output", help="file for the comparison and the verdict")
    options = parser.parse_args()

    try:
        lines, faults = CHECKS[options.check](options)
    except (OSError, ValueError, IndexError) as error:
        lines, faults = [], [f"cannot run: {error}"]
    verdict = "PASS" if not faults else "FAIL"
    lines = lines + [f"FAULT {fault}" for fault in faults] + [f"{verdict} {options.check} {options.view}"]
    if options.output:
        Path(options.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(faults):]))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
