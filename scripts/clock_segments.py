#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_segments.py    Clock insertion of the core clock by tree segment
# ----------------------------------------------------------------------------

import argparse
import csv
import statistics
import sys
from fnmatch import fnmatch
from pathlib import Path

SEGMENTS = [
    ("root", "port to root buffer"),
    ("trunk", "trunk buffers"),
    ("unit", "unit gate"),
    ("between", "buffers between gates"),
    ("stage", "stage gate"),
    ("leaves", "leaf buffers"),
    ("pin", "wire into the clock pin"),
]
KINDS = {2: "two gates", 1: "one gate", 0: "no gate"}
BUS_STAGES = [("bus stage 1", "u_bus_pipeline.stage1_*"), ("bus stage 2", "u_bus_pipeline.wbk_out_*")]
COLUMNS = ["pin", "kind", "arrival", "plain", "last_wire", "cells", "path"]
PORT_COLUMNS = ["interface", "port", "register", "reference", "reference_with_parasitics", "slack",
                "arrival", "required", "launch", "external", "uncertainty", "library_hold",
                "reconvergence", "delay_cells", "delay_cell_delay", "reference_early", "reference_late",
                "register_early", "register_late", "reference_early_plain", "reference_late_plain",
                "register_early_plain", "register_late_plain", "hold_margin", "eco_hold_margin"]


class BadInput(Exception):
    pass


def read_rows(path, columns):
    text = Path(path).read_text()
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise BadInput(f"{path} has no header of {len(columns)} columns")
    if not text.endswith("\n"):
        raise BadInput(f"{path} ends inside a line")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BadInput(f"{path} line {number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise BadInput(f"{path} has no rows")
    return rows


def number(value, path, where):
    try:
        return float(value)
    except ValueError:
        raise BadInput(f"{path}: '{value}' is no number ({where})") from None


def read_paths(path):
    """Clock pins of one corner, each with its arrival and its cells from the port."""
    pins = {}
    for row in read_rows(path, COLUMNS):
        name = row["pin"]
        if row["kind"] not in ("register", "sram"):
            raise BadInput(f"{path}: {name} is of kind '{row['kind']}'")
        cells = []
        for entry in row["path"].split(";") if row["path"] else []:
            fields = entry.split(",")
            if len(fields) != 4:
                raise BadInput(f"{path}: {name} has the cell entry '{entry}'")
            cells.append({"instance": fields[0], "master": fields[1],
                          "cell": number(fields[2], path, name), "wire": number(fields[3], path, name)})
        if not cells or len(cells) != int(row["cells"]):
            raise BadInput(f"{path}: {name} has no clock path from the port")
        arrival = number(row["arrival"], path, name)
        last_wire = number(row["last_wire"], path, name)
        walked = sum(cell["cell"] + cell["wire"] for cell in cells) + last_wire
        if abs(walked - arrival) > 0.05:
            raise BadInput(f"{path}: the cells of {name} add up to {walked:.3f} ps, not {arrival:.3f} ps")
        pins[name] = {"kind": row["kind"], "arrival": arrival, "plain": number(row["plain"], path, name),
                      "last_wire": last_wire, "cells": cells}
    return pins


def segments(pin):
    """Cell and wire delay of each segment on one clock path, and its kind."""
    cells = pin["cells"]
    gates = [index for index, cell in enumerate(cells) if cell["master"].startswith("ICG")]
    if len(gates) > 2:
        raise BadInput(f"a clock path has {len(gates)} gates: "
                       + ", ".join(cells[index]["instance"] for index in gates))
    if gates and gates[0] == 0:
        raise BadInput(f"the clock path of {cells[0]['instance']} has no root buffer")
    found = {}

    def add(name, members):
        if members:
            found[name] = (sum(cell["cell"] for cell in members), sum(cell["wire"] for cell in members),
                           len(members))

    add("root", cells[:1])
    if not gates:
        add("trunk", cells[1:])
    else:
        add("trunk", cells[1:gates[0]])
        add("unit", [cells[gates[0]]])
        if len(gates) == 2:
            add("between", cells[gates[0] + 1:gates[1]])
            add("stage", [cells[gates[1]]])
        add("leaves", cells[gates[-1] + 1:])
    found["pin"] = (0.0, pin["last_wire"], 0)
    return found, len(gates)


def describe(values):
    return (statistics.fmean(values), min(values), max(values), statistics.pstdev(values))


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def segment_table(corners):
    lines = ["Insertion by segment, mean over the registers that have the segment (ps).",
             "Share is the segment's part of the summed insertion of all registers.", ""]
    header = f"{'segment':<26}"
    for corner in corners:
        header += f" {corner + ' regs':>9} {'cells':>5} {'cell':>7} {'wire':>6} {'share':>6}"
    lines += [header, "-" * len(header)]
    shares = {}
    for corner, pins in corners.items():
        registers = [pin for pin in pins.values() if pin["kind"] == "register"]
        total = sum(pin["arrival"] for pin in registers)
        shares[corner] = {}
        for name, _ in SEGMENTS:
            parts = [segments(pin)[0].get(name) for pin in registers]
            parts = [part for part in parts if part]
            shares[corner][name] = parts
        shares[corner]["total"] = total
    for name, label in SEGMENTS:
        line = f"{label:<26}"
        for corner in corners:
            parts = shares[corner][name]
            if not parts:
                line += f" {0:>9} {'':>5} {'':>7} {'':>6} {'':>6}"
                continue
            cell = statistics.fmean(part[0] for part in parts)
            wire = statistics.fmean(part[1] for part in parts)
            count = statistics.fmean(part[2] for part in parts)
            share = 100.0 * sum(part[0] + part[1] for part in parts) / shares[corner]["total"]
            line += f" {len(parts):>9} {count:>5.2f} {cell:>7.1f} {wire:>6.1f} {share:>5.1f}%"
        lines.append(line)
    if not any(shares[corner][name] for corner in corners for name, _ in SEGMENTS):
        raise BadInput("the segment table is empty")
    lines.append("-" * len(header))
    line = f"{'insertion':<26}"
    for corner, pins in corners.items():
        registers = [pin for pin in pins.values() if pin["kind"] == "register"]
        cells = statistics.fmean(len(pin["cells"]) for pin in registers)
        cell = statistics.fmean(sum(part["cell"] for part in pin["cells"]) for pin in registers)
        wire = statistics.fmean(pin["arrival"] for pin in registers) - cell
        line += f" {len(registers):>9} {cells:>5.2f} {cell:>7.1f} {wire:>6.1f} {100.0:>5.1f}%"
    lines += [line, ""]

    kinds = f"{'path kind':<26}"
    for corner in corners:
        kinds += f" {corner + ' regs':>9}"
    lines += [kinds, "-" * len(kinds)]
    for gates, label in KINDS.items():
        line = f"{label:<26}"
        for pins in corners.values():
            line += f" {sum(segments(pin)[1] == gates for pin in pins.values() if pin['kind'] == 'register'):>9}"
        lines.append(line)
    return lines


def arrival_table(corners):
    lines = ["Register clock arrival (ps), late at SS and early at FF, with the derates",
             "and without them, and the cells from the port to the register.", ""]
    header = f"{'corner':<8}{'registers':>10}{'mean':>8}{'min':>8}{'max':>8}{'std':>7}" \
             f"{'plain mean':>12}{'cells mean':>12}{'cells most':>12}"
    lines += [header, "-" * len(header)]
    for corner, pins in corners.items():
        registers = [pin for pin in pins.values() if pin["kind"] == "register"]
        mean, low, high, spread = describe([pin["arrival"] for pin in registers])
        plain = statistics.fmean(pin["plain"] for pin in registers)
        counts = [len(pin["cells"]) for pin in registers]
        lines.append(f"{corner:<8}{len(registers):>10}{mean:>8.1f}{low:>8.1f}{high:>8.1f}{spread:>7.1f}"
                     f"{plain:>12.1f}{statistics.fmean(counts):>12.2f}{max(counts):>12}")
    return lines


def level_table(pins):
    """Buffers and gates by depth from the port and master."""
    levels = {}
    for pin in pins.values():
        for depth, cell in enumerate(pin["cells"], start=1):
            seen = levels.setdefault(depth, {})
            seen[cell["instance"]] = cell["master"]
    lines = ["Clock buffers and gates by level (1 is the root buffer) and master.", ""]
    masters = sorted({master for seen in levels.values() for master in seen.values()},
                     key=lambda master: (master.startswith("ICG"), master))
    names = [master.replace("_ASAP7_75t", "") for master in masters]
    header = f"{'level':<6}" + "".join(f"{name:>14}" for name in names) + f"{'all':>8}"
    lines += [header, "-" * len(header)]
    totals = dict.fromkeys(masters, 0)
    instances = {}
    for depth in sorted(levels):
        seen = levels[depth]
        for instance, master in seen.items():
            if instances.setdefault(instance, depth) != depth:
                raise BadInput(f"{instance} stands at levels {instances[instance]} and {depth}")
        counts = {master: sum(value == master for value in seen.values()) for master in masters}
        for master in masters:
            totals[master] += counts[master]
        lines.append(f"{depth:<6}" + "".join(f"{counts[master] or '':>14}" for master in masters)
                     + f"{len(seen):>8}")
    lines.append("-" * len(header))
    lines.append(f"{'all':<6}" + "".join(f"{totals[master]:>14}" for master in masters)
                 + f"{sum(totals.values()):>8}")
    return lines


def offset_table(corners):
    lines = ["Offsets from the mean register arrival of each corner (ps).", ""]
    header = f"{'registers or pin':<50}" + "".join(f"{corner + ' mean':>9}{'from':>8}{'to':>8}"
                                                   for corner in corners)
    lines += [header, "-" * len(header)]
    means = {corner: statistics.fmean(pin["arrival"] for pin in pins.values() if pin["kind"] == "register")
             for corner, pins in corners.items()}
    first = next(iter(corners.values()))
    rows = [(f"{label} ({pattern})", pattern) for label, pattern in BUS_STAGES]
    rows += [(name.rsplit("/", 1)[0], name) for name, pin in sorted(first.items()) if pin["kind"] == "sram"]
    for label, pattern in rows:
        line = f"{label:<50}"
        for corner, pins in corners.items():
            offsets = [pin["arrival"] - means[corner] for name, pin in pins.items()
                       if pin["kind"] == "register" and fnmatch(name.rsplit("/", 1)[0], pattern)
                       or name == pattern]
            if not offsets:
                raise BadInput(f"no clock pin matches {pattern}")
            line += f"{statistics.fmean(offsets):>+9.1f}{min(offsets):>+8.1f}{max(offsets):>+8.1f}"
        lines.append(line)
    return lines


def hold_table(path, fast):
    rows = read_rows(path, PORT_COLUMNS)
    mean = statistics.fmean(pin["arrival"] for pin in fast.values() if pin["kind"] == "register")
    values = {}
    for row in rows:
        figure = {key: number(row[key], path, row["interface"]) for key in PORT_COLUMNS
                  if key not in ("interface", "port", "register", "reference", "reference_with_parasitics")}
        for role in ("register", "reference", "reference_with_parasitics"):
            if row[role] not in fast:
                raise BadInput(f"{path}: {row[role]} is not among the clock pins")
        values[row["interface"]] = (row, figure)

    lines = ["Hold need of each input interface's worst endpoint at FF (ps). The input",
             "delay of 0 ps counts from the early arrival at the reference register.", ""]
    for interface, (row, figure) in values.items():
        lines.append(f"{interface}: {row['port']} into {row['register']}")
        lines.append(f"  capture register {fast[row['register']]['arrival'] - mean:+.1f} ps from the FF mean")
        lines.append(f"  reference {row['reference']}, "
                     f"{fast[row['reference']]['arrival'] - mean:+.1f} ps from the FF mean")
        lines.append(f"  with the parasitics read first: {row['reference_with_parasitics']}, "
                     f"{fast[row['reference_with_parasitics']]['arrival'] - mean:+.1f} ps from the FF mean")
    lines.append("")

    def mid(figure, role, plain):
        suffix = "_plain" if plain else ""
        return (figure[f"{role}_early{suffix}"] + figure[f"{role}_late{suffix}"]) / 2.0

    causes = [
        ("reference insertion, early, no derate", lambda f: f["reference_early_plain"], False),
        ("capture insertion, late, no derate", lambda f: f["register_late_plain"], False),
        ("derate, early on the reference", lambda f: f["reference_early_plain"] - f["reference_early"], True),
        ("derate, late on the capture", lambda f: f["register_late"] - f["register_late_plain"], True),
        ("capture later than reference", lambda f: mid(f, "register", True) - mid(f, "reference", True), True),
        ("pin capacitance range, early to late", lambda f: (f["register_late_plain"] - mid(f, "register", True))
         + (mid(f, "reference", True) - f["reference_early_plain"]), True),
        ("hold uncertainty", lambda f: f["uncertainty"], True),
        ("library hold time", lambda f: f["library_hold"], True),
        ("reconvergence credit", lambda f: -f["reconvergence"], True),
    ]
    header = f"{'part':<40}" + "".join(f"{interface:>12}" for interface in values)
    lines += [header, "-" * len(header)]
    for label, measure, counted in causes:
        lines.append(f"{label:<40}" + "".join(f"{measure(figure) + 0.0:>12.1f}" for _, figure in values.values())
                     + ("" if counted else "   (not added)"))
    need_line = f"{'hold need':<40}"
    for interface, (_, figure) in values.items():
        need = sum(measure(figure) for _, measure, counted in causes if counted)
        if abs(need - (figure["required"] - figure["launch"])) > 0.1:
            raise BadInput(f"{path}: the parts of the {interface} hold need add up to {need:.2f} ps, "
                           f"not {figure['required'] - figure['launch']:.2f} ps")
        need_line += f"{need:>12.1f}"
    lines += ["-" * len(header), need_line, ""]
    data = [
        ("data path without delay cells", ".1f",
         lambda f: f["arrival"] - f["launch"] - f["delay_cell_delay"]),
        ("delay cells", ".1f", lambda f: f["delay_cell_delay"]),
        ("delay cell count", ".0f", lambda f: f["delay_cells"]),
        ("slack", ".1f", lambda f: f["slack"]),
        ("flow hold margin (hold_margin)", ".0f", lambda f: f["hold_margin"]),
        ("hold ECO margin (eco_hold_margin)", ".0f", lambda f: f["eco_hold_margin"]),
    ]
    for label, style, measure in data:
        lines.append(f"{label:<40}" + "".join(f"{measure(figure):>12{style}}" for _, figure in values.values()))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock insertion by tree segment")
    parser.add_argument("--slow", required=True, help="clock paths at the slow corner")
    parser.add_argument("--fast", required=True, help="clock paths at the fast corner")
    parser.add_argument("--ports", required=True, help="hold at the input ports at the fast corner")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        corners = {"SS": read_paths(options.slow), "FF": read_paths(options.fast)}
        if corners["SS"].keys() != corners["FF"].keys():
            raise BadInput("the two corners list different clock pins")
        for name, pin in corners["SS"].items():
            if [cell["instance"] for cell in pin["cells"]] != \
                    [cell["instance"] for cell in corners["FF"][name]["cells"]]:
                raise BadInput(f"the clock path of {name} differs between the corners")
        text = segment_table(corners)
        text += [""] + arrival_table(corners)
        text += [""] + level_table(corners["SS"])
        text += [""] + offset_table(corners)
        text += [""] + hold_table(options.ports, corners["FF"])
    except (OSError, BadInput) as error:
        print(f"clock_segments: {error}", file=sys.stderr)
        return 1

    Path(options.output).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
