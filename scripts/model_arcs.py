#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_arcs.py    Model checks raised by arcs the writer leaves out
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHECK_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_arcs(path):
    """Slack of each port and check with and without the left-out arcs."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("port"):
        raise ValueError(f"{path} has no header")
    rows = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or fields[1] not in CHECK_TYPES:
            raise ValueError(f"{path}: cannot read '{line}'")
        port, check, with_arcs, without_arcs = fields
        if "none" in (with_arcs, without_arcs):
            raise ValueError(f"{path}: {port} {check} is timed on one side only")
        rows.append((port, check, float(without_arcs) - float(with_arcs)))
    return rows


def pin_block(text, port):
    """Start and end of a pin group of the cell, by brace counting."""
    match = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(port), text, re.M)
    if not match:
        raise ValueError(f"no pin {port} in the model")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    raise ValueError(f"pin {port} is not closed in the model")


def raise_checks(block, check, delta):
    """Adds delta to the constraint tables of the pin's checks of one kind."""
    raised = 0
    pieces = re.split(r"(timing\(\)\s*\{)", block)
    for index in range(2, len(pieces), 2):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", pieces[index])
        if not kind or kind.group(1) not in CHECK_TYPES[check]:
            continue

        def shift(match):
            return "values(" + NUMBER.sub(lambda number: f"{float(number.group()) + delta:.2f}",
                                           match.group(1)) + ")"
        pieces[index], count = re.subn(r"values\((.*?)\)", shift, pieces[index], flags=re.S)
        raised += count
    return "".join(pieces), raised


def main():
    parser = argparse.ArgumentParser(description="Raise a timing model's checks by left-out arcs")
    parser.add_argument("--lib", required=True, help="model, corrected in place")
    parser.add_argument("--arcs", required=True, help="slacks with and without the left-out arcs")
    options = parser.parse_args()

    try:
        text = Path(options.lib).read_text()
        rows = read_arcs(options.arcs)
        notes = []
        for port, check, delta in rows:
            if delta <= 0.0:
                continue
            start, end = pin_block(text, port)
            block = text[start:end]
            if not re.search(r"direction\s*:\s*input\s*;", block):
                raise ValueError(f"{port} {check}: {delta:.1f} ps on an output, which one delay table "
                                 "cannot hold for both checks")
            block, raised = raise_checks(block, check, delta)
            if not raised:
                raise ValueError(f"{port} has no {check} check in the model")
            text = text[:start] + block + text[end:]
            notes.append(f"{port} {check} +{delta:.1f} ps")
    except (OSError, ValueError) as error:
        print(f"model_arcs: {error}", file=sys.stderr)
        return 2

    note = ("/* Checks raised for paths through arcs from one cell output to another, which the "
            f"model writer leaves out: {', '.join(notes) if notes else 'none'}. */\n")
    Path(options.lib).write_text(note + text)
    print(f"model_arcs: {len(notes)} checks raised" + (f" ({', '.join(notes)})" if notes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
