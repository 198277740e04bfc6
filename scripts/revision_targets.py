#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_targets.py    Release 1.6 targets against release 1.2's layout
# ----------------------------------------------------------------------------

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_segments  # noqa: E402

# Release 1.2's figures: sign-off of the metal-only change (run 28), its
# delay cells, and the base layout's clk tree (Run record: clock tree,
# sections 2 and 3), the power script's block power of the change.
RELEASE12 = {
    "setup_ps": 2.0,
    "hold_ps": 8.8,
    "delay_cells": 5282,
    "mean_ss_ps": 289.0,
    "range_ss_ps": 23.5,
    "range_ff_ps": 23.2,
    "idle_mw": 2.438,
    "sustained_mw": 44.116,
}

# Targets of the revision
SETUP_MIN_PS = 10.0
HOLD_MIN_PS = 5.0
DELAY_CELLS_MAX = 3700
INSERTION_CUT = 0.20

# Block power 2 % below release 1.2's, in mW
POWER_MAX = {"idle": 2.389, "sustained": 43.233}

DELAY_CELL = re.compile(r"^HB\dxp67_ASAP7_75t_")
BUS_STAGES = {"bus stage 1": "u_bus_pipeline.stage1_", "bus stage 2": "u_bus_pipeline.wbk_out_"}


class CannotRun(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def signoff_slack(path):
    """Worst setup and hold slack over every mode and corner, in ps."""
    if not Path(path).exists():
        raise CannotRun(f"{path} not found")
    figures = json.loads(Path(path).read_text()).get("figures") or {}
    slack = {}
    for check in ("setup", "hold"):
        value = figures.get(f"{check}_slack_ns")
        if value is None:
            raise CannotRun(f"{path} has no {check}_slack_ns")
        slack[check] = 1000.0 * float(value)
    modes = {name: 1000.0 * float(value) for name, value in figures.items()
             if re.match(r"^(setup|hold)_slack_\w+_ns$", name) and not name.endswith("_slack_ns")}
    return slack, modes


def delay_cells(path):
    if not Path(path).exists():
        raise CannotRun(f"{path} not found")
    count = 0
    inside = False
    complete = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                complete = True
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-" and DELAY_CELL.match(fields[2]):
                    count += 1
    if not complete:
        raise CannotRun(f"{path} has no complete COMPONENTS section")
    return count


def arrivals(path):
    try:
        pins = clock_segments.read_paths(path)
    except clock_segments.BadInput as fault:
        raise CannotRun(str(fault))
    registers = {name: pin["arrival"] for name, pin in pins.items() if pin["kind"] == "register"}
    if not registers:
        raise CannotRun(f"{path} holds no register")
    return registers


def block_power(path):
    if not Path(path).exists():
        raise CannotRun(f"{path} not found")
    text = Path(path).read_text()
    power = {}
    for window, key in (("idle", "idle_mw"), ("sustained", "sustained_mw")):
        found = re.findall(rf"^FIGURE {window}_block_mw ([\d.]+)$", text, re.M)
        if len(found) != 1:
            raise CannotRun(f"{path} gives {len(found)} figures of {window} block power")
        power[key] = float(found[0])
    return power


def read_pending(path):
    if path is None or not Path(path).exists():
        return []
    return [line.split()[0] for line in Path(path).read_text().splitlines()
            if line.split() and not line.startswith("#")]


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Release 1.6 targets against release 1.2's figures")
    parser.add_argument("--report", default="build/signoff/report.json", help="the sign-off run's report")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--slow", default="build/clock_segments/segments_SS.tsv")
    parser.add_argument("--fast", default="build/clock_segments/segments_FF.tsv")
    parser.add_argument("--power", default="build/views/work/power.log", help="the power run's log")
    parser.add_argument("--pending", default="signoff/pending", help="the sign-off open items")
    parser.add_argument("--output", help="the table, also printed")
    options = parser.parse_args()

    try:
        slack, modes = signoff_slack(options.report)
        cells = delay_cells(options.def_file)
        slow = arrivals(options.slow)
        fast = arrivals(options.fast)
        power = block_power(options.power)
    except CannotRun as fault:
        print(f"revision targets: cannot run: {fault}", file=sys.stderr)
        return 2

    mean_ss = statistics.fmean(slow.values())
    range_ss = max(slow.values()) - min(slow.values())
    range_ff = max(fast.values()) - min(fast.values())
    insertion_max = (1.0 - INSERTION_CUT) * RELEASE12["mean_ss_ps"]

    # Key, figure, release 1.2, release 1.6, target, met
    rows = [
        ("revision-setup", "setup at SS, both modes (ps)", f"{RELEASE12['setup_ps']:+.1f}",
         f"{slack['setup']:+.1f}", f">= {SETUP_MIN_PS:+.1f}", slack["setup"] >= SETUP_MIN_PS),
        ("revision-hold", "hold at FF, both modes (ps)", f"{RELEASE12['hold_ps']:+.1f}",
         f"{slack['hold']:+.1f}", f">= {HOLD_MIN_PS:+.1f}", slack["hold"] >= HOLD_MIN_PS),
        ("revision-delay-cells", "delay cells", f"{RELEASE12['delay_cells']}", f"{cells}",
         f"<= {DELAY_CELLS_MAX}", cells <= DELAY_CELLS_MAX),
        ("revision-insertion", "mean clk insertion at SS (ps)", f"{RELEASE12['mean_ss_ps']:.1f}",
         f"{mean_ss:.1f}", f"<= {insertion_max:.1f}", mean_ss <= insertion_max),
        ("revision-spread", "register arrival range at SS (ps)", f"{RELEASE12['range_ss_ps']:.1f}",
         f"{range_ss:.1f}", f"<= {RELEASE12['range_ss_ps']:.1f}", range_ss <= RELEASE12["range_ss_ps"]),
        ("revision-spread", "register arrival range at FF (ps)", f"{RELEASE12['range_ff_ps']:.1f}",
         f"{range_ff:.1f}", f"<= {RELEASE12['range_ff_ps']:.1f}", range_ff <= RELEASE12["range_ff_ps"]),
    ]
    for window in ("idle", "sustained"):
        before = RELEASE12[f"{window}_mw"]
        limit = POWER_MAX[window]
        now = power[f"{window}_mw"]
        rows.append(("revision-power", f"{window} block power (mW)", f"{before:.3f}", f"{now:.3f}",
                     f"<= {limit:.3f}", now <= limit))

    pending = read_pending(options.pending)
    lines = [f"{'figure':<36} {'release 1.2':>12} {'release 1.6':>12} {'target':>12}  result",
             "-" * 86]
    missed = []
    for key, figure, before, now, target, met in rows:
        if met:
            result = "met"
        elif key in pending:
            result = f"missed, listed as {key}"
        else:
            result = "MISSED"
            missed.append(figure)
        lines.append(f"{figure:<36} {before:>12} {now:>12} {target:>12}  {result}")
    lines.append("")
    lines.append("Sign-off slack by mode and corner (ps): "
                 + (", ".join(f"{name} {value:+.1f}" for name, value in sorted(modes.items())) or "not given"))
    for name, prefix in BUS_STAGES.items():
        for corner, table in (("SS", slow), ("FF", fast)):
            stage = [value for pin, value in table.items() if pin.startswith(prefix)]
            if not stage:
                print(f"revision targets: cannot run: no {name} registers in the {corner} table", file=sys.stderr)
                return 2
            offset = statistics.fmean(stage) - statistics.fmean(table.values())
            lines.append(f"{name} offset from the mean at {corner}: {offset:+.1f} ps")
    lines.append("REVISION TARGETS " + ("FAIL: " + ", ".join(missed) if missed else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.output:
        Path(options.output).write_text(text)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
