#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_signoff.py    Flow slack against sign-off, split by cause
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

COMPARISONS = [("setup", "func", "SS"), ("hold", "func", "FF"),
               ("setup", "shift", "SS"), ("hold", "shift", "FF")]
SOURCES = [("flow", "flow SPEF"), ("signoff", "sign-off SPEF")]
SLACK_COLUMNS = ("check", "mode", "corner", "worst", "total", "failing")
SESSION_KEYS = ("slack", "endpoint")
CLOCK = "clk"

# Limits in ps. A sign-off report prints 0.1 ps steps, so its worst path may
# stand 0.05 ps off the figure.
NEAR = 2.0
CLOSURE = 0.5
REPORT_ROUNDING = 0.06


class BadInput(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}") from None


def number(value, where):
    try:
        found = float(value)
    except ValueError:
        raise BadInput(f"{where}: '{value}' is no number") from None
    if not math.isfinite(found):
        raise BadInput(f"{where}: the figure is {value}")
    return found


# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

def read_flow_slack(paths):
    """Worst slack in ps by check, mode and corner, from the final stage's reports."""
    figures = {}
    for path in paths:
        lines = read_text(path).splitlines()
        if not lines or tuple(lines[0].split()) != SLACK_COLUMNS:
            raise BadInput(f"{path} does not start with the columns {' '.join(SLACK_COLUMNS)}")
        for line in lines[1:]:
            words = line.split()
            if len(words) != len(SLACK_COLUMNS):
                raise BadInput(f"{path}: cannot read '{line}'")
            check, mode, corner, worst = words[:4]
            figures[(check, mode, corner)] = worst
    found = {}
    for key in COMPARISONS:
        if key not in figures:
            raise BadInput(f"the final stage's reports hold no {' '.join(key)} row")
        found[key] = number(figures[key], f"final stage {' '.join(key)}")
    return found


def read_session(path):
    """Worst slack and endpoint of one session."""
    found = {}
    for line in read_text(path).splitlines():
        key, _, value = line.partition(" ")
        if key not in SESSION_KEYS or not value or key in found:
            raise BadInput(f"{path}: cannot read '{line}'")
        found[key] = value
    missing = [key for key in SESSION_KEYS if key not in found]
    if missing:
        raise BadInput(f"{path} lacks {', '.join(missing)}")
    return {"slack": number(found["slack"], path), "endpoint": found["endpoint"]}


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise BadInput(f"{path} is no JSON: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BadInput(f"{path} has no figures")
    found = {}
    for check, mode, corner in COMPARISONS:
        name = f"{check}_slack_{mode}_{corner}_ns"
        if name not in figures:
            raise BadInput(f"{path} has no figure {name}")
        if not isinstance(figures[name], (int, float)) or isinstance(figures[name], bool):
            raise BadInput(f"{path}: {name} is '{figures[name]}'")
        found[(check, mode, corner)] = number(figures[name], name) * 1000.0
    return report, found


def check_layout(report, report_path, layout):
    """The sign-off run must have read the same final DEF."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or layout not in inputs:
        raise BadInput(f"{report_path} names no digest of {layout}")
    try:
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    except OSError as error:
        raise BadInput(f"cannot read {layout}: {error.strerror}") from None
    if digest != inputs[layout]:
        raise BadInput(f"{report_path} signed off another {layout} ({inputs[layout][:12]}, here {digest[:12]})")


def read_paths(path):
    """Slack in ps and endpoint pin of every path in a sign-off timing report."""
    blocks = re.split(r"^Startpoint:", read_text(path), flags=re.MULTILINE)[1:]
    if not blocks:
        raise BadInput(f"{path} holds no path")
    paths = []
    for number_in_file, block in enumerate(blocks, start=1):
        lines = block.splitlines()
        arrival = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        slack = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
        if not arrival or len(slack) != 1:
            raise BadInput(f"{path}: cannot read path {number_in_file}")
        pin = re.search(r"\s[\^v] (\S+) \([^)]*\)\s*$", lines[arrival[0] - 1])
        value = re.fullmatch(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*", slack[0])
        if not pin or not value:
            raise BadInput(f"{path}: cannot read path {number_in_file}")
        paths.append({"slack": float(value.group(1)) * 1000.0, "endpoint": pin.group(1)})
    return paths


def read_reference(path, clock=CLOCK):
    """Reference pin of the port budgets that count from the clock."""
    pattern = re.compile(r"-clock \[get_clocks \{(\S+?)\}\].*-reference_pin \[get_pins \{(\S+?)\}\]")
    references = set()
    for line in read_text(path).splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.search(line)
        if match and match.group(1) == clock:
            references.add(match.group(2))
    if len(references) != 1:
        listed = ", ".join(sorted(references)) or "none"
        raise BadInput(f"{path}: the port budgets of {clock} count from {len(references)} reference pins ({listed})")
    return references.pop()


def read_signoff(folder, figures):
    found = {}
    for key in COMPARISONS:
        check, mode, corner = key
        timing = Path(folder) / "timing" / mode / corner
        paths = read_paths(timing / f"{check}.rpt")
        worst = min(paths, key=lambda path: path["slack"])
        if abs(worst["slack"] - figures[key]) > REPORT_ROUNDING:
            raise BadInput(f"{timing / (check + '.rpt')}: the worst path has {worst['slack']:.1f} ps, "
                           f"the figure is {figures[key]:.3f} ps")
        found[key] = {"slack": figures[key], "endpoint": worst["endpoint"],
                      "reference": read_reference(timing / "effective.sdc")}
    return found


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def split(flow, sessions, signoff):
    """Difference of each comparison and its three parts, in ps."""
    rows = []
    for key in COMPARISONS:
        own = sessions[key]["flow"]["slack"]
        other = sessions[key]["signoff"]["slack"]
        rows.append({"key": key, "flow": flow[key], "signoff": signoff[key]["slack"],
                     "difference": flow[key] - signoff[key]["slack"],
                     "parts": (flow[key] - own, own - other, other - signoff[key]["slack"])})
    return rows


def verdict(rows):
    """Faults of the rows whose difference is neither near zero nor given its cause."""
    faults = []
    for row in rows:
        row["state"] = "near"
        if abs(row["difference"]) <= NEAR:
            continue
        total = sum(row["parts"])
        if abs(total - row["difference"]) <= CLOSURE:
            row["state"] = "split"
            continue
        row["state"] = "open"
        faults.append(f"{' '.join(row['key'])} differs by {row['difference']:.1f} ps and its parts "
                      f"add up to {total:.1f} ps")
    return faults


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def ps(value, width, digits=1):
    """A value rounded for the table, never as -0.0."""
    return f"{round(value, digits) + 0.0:>{width}.{digits}f}"


def table(rows, sessions, signoff, layout, folder):
    lines = [f"Worst slack (ps) of the final stage on {layout} and of sign-off in {folder}.",
             "Each difference splits into corners (the final stage less a one-corner session on the",
             "flow's SPEF), extraction (that session less one on sign-off's SPEF) and reference",
             "(the second session less sign-off, for the reference register and the timer). A",
             f"difference within {NEAR:.0f} ps is near, one whose parts add up to it within {CLOSURE} ps is split.",
             ""]
    header = (f"{'check':<6} {'mode':<6} {'corner':<6} {'flow':>8} {'sign-off':>9} {'difference':>11} "
              f"{'corners':>8} {'extraction':>11} {'reference':>10} {'sum':>7}  verdict")
    lines += [header, "-" * len(header)]
    for row in rows:
        check, mode, corner = row["key"]
        corners, extraction, reference = row["parts"]
        lines.append(f"{check:<6} {mode:<6} {corner:<6} {ps(row['flow'], 8)} {ps(row['signoff'], 9)} "
                     f"{ps(row['difference'], 11)} {ps(corners, 8)} {ps(extraction, 11)} {ps(reference, 10)} "
                     f"{ps(sum(row['parts']), 7)}  {row['state']}")
    lines += ["", "Worst endpoint and reference register of each session and of sign-off."]

    entries = []
    for key in COMPARISONS:
        for source, label in SOURCES:
            session = sessions[key][source]
            entries.append((key, label, session["slack"], session["endpoint"], session["reference"]))
        entries.append((key, "sign-off", signoff[key]["slack"], signoff[key]["endpoint"],
                        signoff[key]["reference"]))
    width = max(len(entry[3]) for entry in entries)
    header = f"{'check':<6} {'mode':<6} {'corner':<6} {'timed by':<14} {'slack':>8}  {'endpoint':<{width}}  reference"
    lines += ["", header, "-" * len(header)]
    for key, label, slack, endpoint, reference in entries:
        check, mode, corner = key
        lines.append(f"{check:<6} {mode:<6} {corner:<6} {label:<14} {ps(slack, 8, 2)}  {endpoint:<{width}}  {reference}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flow slack against sign-off, split by cause")
    parser.add_argument("--flow-slack", required=True, nargs="+", help="the final stage's slack reports")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder")
    parser.add_argument("--sessions", required=True, help="folder of the one-corner sessions")
    parser.add_argument("--layout", required=True, help="final DEF, as the sign-off inputs name it")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        flow = read_flow_slack(options.flow_slack)
        report_path = Path(options.signoff) / "report.json"
        report, figures = read_figures(report_path)
        check_layout(report, report_path, options.layout)
        signoff = read_signoff(options.signoff, figures)
        sessions = {}
        for key in COMPARISONS:
            check, mode, corner = key
            for source, _ in SOURCES:
                base = Path(options.sessions) / f"{mode}_{corner}_{source}"
                session = read_session(base.with_suffix(".txt"))
                session["reference"] = read_reference(base.with_suffix(".sdc"))
                sessions.setdefault(key, {})[source] = session
    except BadInput as error:
        last = f"FLOW SIGNOFF FAIL: cannot run: {error}"
        Path(options.output).write_text(last + "\n")
        print(last)
        return 2

    rows = split(flow, sessions, signoff)
    faults = verdict(rows)
    lines = table(rows, sessions, signoff, options.layout, options.signoff)
    lines += ["", "FLOW SIGNOFF PASS" if not faults else f"FLOW SIGNOFF FAIL: {'; '.join(faults)}"]
    Path(options.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
