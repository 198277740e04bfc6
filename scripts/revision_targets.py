#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_targets.py    A grade's revision targets against its last release
# ----------------------------------------------------------------------------

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_segments  # noqa: E402

# ============================================================================
# Grades
# ============================================================================

# The 1.475 GHz grade's release 1.6 against release 1.2: sign-off of the
# metal-only change (run 28), its delay cells, the base layout's clk tree
# (Run record: clock tree, sections 2 and 3), the power script's block power
# of the change.
#
# The 1.6 GHz grade's release 1.7 against release 1.3: sign-off and static
# drop by rail of run 38 (Run record: 1.6 GHz speed grade, section 5), the
# delay cells of its digest's DEF, the bus entry bits that took a second
# delay cell (section 2), its clk tree by make GRADE=1600 clock-segments and
# the power run of run 35 (section 3).
#
# Both revisions take block power 2 % below the last release's.
GRADES = {
    "1475": {
        "key": "revision",
        "baseline": "release 1.2",
        "revision": "release 1.6",
        "slack": "worst",
        "rows": ["setup", "hold", "delay-cells", "insertion", "spread", "power"],
        "figures": {
            "setup_ps": 2.0,
            "hold_ps": 8.8,
            "delay_cells": 5282,
            "mean_ss_ps": 289.0,
            "range_ss_ps": 23.5,
            "range_ff_ps": 23.2,
            "idle_mw": 2.438,
            "sustained_mw": 44.116,
        },
        "targets": {
            "setup_ps": 10.0,
            "hold_ps": 5.0,
            "delay_cells": 3700,
            "insertion_cut": 0.20,
            "idle_mw": 2.389,
            "sustained_mw": 43.233,
        },
        "inputs": {
            "report": "build/signoff/report.json",
            "def_file": "build/flow/final.def",
            "slow": "build/clock_segments/segments_SS.tsv",
            "fast": "build/clock_segments/segments_FF.tsv",
            "power": "build/views/work/power.log",
        },
    },
    "1600": {
        "key": "grade",
        "baseline": "release 1.3",
        "revision": "release 1.7",
        "slack": "modes",
        "rows": ["setup", "hold", "delay-cells", "bus-entry", "spread", "power", "ir", "flow-timing"],
        "figures": {
            "setup_ps": 5.3,
            "hold_ps": 8.3,
            "delay_cells": 5968,
            "bus_entry_bits": 33,
            "mean_ss_ps": 314.3,
            "range_ss_ps": 28.4,
            "range_ff_ps": 18.9,
            "idle_mw": 2.702,
            "sustained_mw": 48.110,
            "ir_pct": {"VDD": 0.90, "VSS": 0.74},
        },
        "targets": {
            "setup_ps": 10.0,
            "hold_ps": 5.0,
            "delay_cells": 4200,
            "bus_entry_bits": 0,
            "idle_mw": 2.648,
            "sustained_mw": 47.148,
            "ir_pct": 3.0,
        },
        "inputs": {
            "report": "build/signoff-1600/report.json",
            "def_file": "build/g1600/flow/final.def",
            "slow": "build/g1600/clock_segments/segments_SS.tsv",
            "fast": "build/g1600/clock_segments/segments_FF.tsv",
            "power": "build/g1600/views/work/power.log",
            "flow_signoff": "build/g1600/flow_signoff.txt",
        },
    },
}

MODES = ("func", "shift")
DELAY_CELL = re.compile(r"^HB\dxp67_ASAP7_75t_")
BUFFER = re.compile(r"^BUFx\d")
BUS_ENTRY = re.compile(r"^wbk_in_(data\[\d+\]|valid)$")
BUS_STAGES = {"bus stage 1": "u_bus_pipeline.stage1_", "bus stage 2": "u_bus_pipeline.wbk_out_"}
FLOW_VERDICT = re.compile(r"^FLOW SIGNOFF (PASS|FAIL: \S.*)$")


class CannotRun(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_report(path):
    if not Path(path).exists():
        raise CannotRun(f"{path} not found")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as fault:
        raise CannotRun(f"{path} is no JSON: {fault}") from None


def signoff_slack(report, path, by_mode):
    """Setup at SS and hold at FF in ps, and every mode and corner's slack.
    By mode, the worse of func and shift at the corner, else the worst of all."""
    figures = report.get("figures") or {}
    slack = {}
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        names = [f"{check}_slack_{mode}_{corner}_ns" for mode in MODES] if by_mode else [f"{check}_slack_ns"]
        for name in names:
            if figures.get(name) is None:
                raise CannotRun(f"{path} has no {name}")
        slack[check] = min(1000.0 * float(figures[name]) for name in names)
    modes = {name: 1000.0 * float(value) for name, value in figures.items()
             if re.match(r"^(setup|hold)_slack_\w+_ns$", name) and not name.endswith("_slack_ns")}
    return slack, modes


def signoff_drop(report, path):
    """Static IR drop in % by rail from the ir check's items (drop/VDD), else
    the worst rail's figure."""
    check = (report.get("checks") or {}).get("ir") or {}
    rails = {}
    for item in check.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^([\d.]+) %", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: the ir item {name} reads '{item.get('text')}'")
        rails[name.split("/", 1)[1]] = float(match.group(1))
    if rails:
        return rails, "by rail, the ir check's items"
    worst = (report.get("figures") or {}).get("ir_drop_pct")
    if worst is None:
        raise CannotRun(f"{path} has no IR drop, neither by rail nor ir_drop_pct")
    return {"worst rail": float(worst)}, "worst rail only, ir_drop_pct"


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


def read_connections(path):
    """Masters, bus entry ports and the connections of every net of a DEF."""
    if not Path(path).exists():
        raise CannotRun(f"{path} not found")
    masters, ports, nets = {}, [], {}
    section, statement, complete = None, [], set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                complete.add(section)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            head = "".join(statement).split(" + ", 1)[0].replace("\\", "")
            statement = []
            fields = head.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            if section == "COMPONENTS":
                if len(fields) < 3:
                    raise CannotRun(f"{path}: component {fields[1]} has no master")
                masters[fields[1]] = fields[2]
            elif section == "PINS":
                if BUS_ENTRY.match(fields[1]):
                    ports.append(fields[1])
            else:
                nets[fields[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    missing = {"COMPONENTS", "PINS", "NETS"} - complete
    if missing:
        raise CannotRun(f"{path} has no complete {', '.join(sorted(missing))} section")
    return masters, ports, nets


def bus_entry(path):
    """Delay cells of each bus entry bit: the most on any walk from the port
    through buffers and delay cells to the first other cell."""
    masters, ports, nets = read_connections(path)
    if "wbk_in_valid" not in ports or len(ports) < 2:
        raise CannotRun(f"{path} lacks the bus entry ports (wbk_in_data, wbk_in_valid)")
    net_of = {connection: net for net, connections in nets.items() for connection in connections}

    def deepest(net, driver, visited):
        most, sinks = 0, 0
        for owner, pin in nets[net]:
            if (owner, pin) == driver:
                continue
            sinks += 1
            master = None if owner == "PIN" else masters.get(owner)
            if owner != "PIN" and master is None:
                raise CannotRun(f"{path}: net {net} names {owner}, which is no component")
            if master is None or pin != "A" or not (BUFFER.match(master) or DELAY_CELL.match(master)):
                continue
            if owner in visited:
                raise CannotRun(f"{path}: the walk from the bus entry loops at {owner}")
            visited.add(owner)
            following = net_of.get((owner, "Y"))
            if following is None:
                raise CannotRun(f"{path}: {owner} on the bus entry drives no net")
            cells = deepest(following, (owner, "Y"), visited) + bool(DELAY_CELL.match(master))
            most = max(most, cells)
        if not sinks:
            raise CannotRun(f"{path}: net {net} of the bus entry reaches no cell")
        return most

    counts = {}
    for port in ports:
        net = net_of.get(("PIN", port))
        if net is None:
            raise CannotRun(f"{path}: {port} is on no net")
        counts[port] = deepest(net, ("PIN", port), set())
    return counts


def port_order(port):
    index = re.search(r"\[(\d+)\]", port)
    return port.split("[")[0], int(index.group(1)) if index else -1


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


def flow_signoff(path):
    """The last line of the flow's timing check against sign-off."""
    if not Path(path).exists():
        raise CannotRun(f"{path} not found")
    lines = Path(path).read_text().splitlines()
    if not lines or not FLOW_VERDICT.match(lines[-1]):
        raise CannotRun(f"{path} does not end in FLOW SIGNOFF PASS or FLOW SIGNOFF FAIL: <reason>")
    return lines[-1]


def read_pending(path):
    if path is None or not Path(path).exists():
        return []
    return [line.split()[0] for line in Path(path).read_text().splitlines()
            if line.split() and not line.startswith("#")]


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="A grade's revision targets against its last release's figures")
    parser.add_argument("--grade", choices=sorted(GRADES), default="1475")
    parser.add_argument("--report", help="the sign-off run's report")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--slow")
    parser.add_argument("--fast")
    parser.add_argument("--power", help="the power run's log")
    parser.add_argument("--flow-signoff", help="the flow's timing against sign-off, 1.6 GHz grade")
    parser.add_argument("--pending", default="signoff/pending", help="the sign-off open items")
    parser.add_argument("--output", help="the table, also printed")
    options = parser.parse_args()

    grade = GRADES[options.grade]
    if options.flow_signoff and "flow-timing" not in grade["rows"]:
        parser.error(f"the {options.grade} grade has no flow timing target")
    for name, default in grade["inputs"].items():
        if getattr(options, name) is None:
            setattr(options, name, default)
    before = grade["figures"]
    target = grade["targets"]
    rows_wanted = grade["rows"]

    try:
        report = read_report(options.report)
        slack, modes = signoff_slack(report, options.report, grade["slack"] == "modes")
        cells = delay_cells(options.def_file)
        entry = bus_entry(options.def_file) if "bus-entry" in rows_wanted else {}
        slow = arrivals(options.slow)
        fast = arrivals(options.fast)
        power = block_power(options.power)
        drop, drop_source = signoff_drop(report, options.report) if "ir" in rows_wanted else ({}, "")
        verdict = flow_signoff(options.flow_signoff) if "flow-timing" in rows_wanted else ""
    except CannotRun as fault:
        print(f"revision targets: cannot run: {fault}", file=sys.stderr)
        return 2

    mean_ss = statistics.fmean(slow.values())
    range_ss = max(slow.values()) - min(slow.values())
    range_ff = max(fast.values()) - min(fast.values())

    # Key, figure, before, now, target, met
    rows = []
    for name in rows_wanted:
        key = f"{grade['key']}-{name}"
        if name == "setup":
            rows.append((key, "setup at SS, both modes (ps)", f"{before['setup_ps']:+.1f}", f"{slack['setup']:+.1f}",
                         f">= {target['setup_ps']:+.1f}", slack["setup"] >= target["setup_ps"]))
        elif name == "hold":
            rows.append((key, "hold at FF, both modes (ps)", f"{before['hold_ps']:+.1f}", f"{slack['hold']:+.1f}",
                         f">= {target['hold_ps']:+.1f}", slack["hold"] >= target["hold_ps"]))
        elif name == "delay-cells":
            rows.append((key, "delay cells", f"{before['delay_cells']}", f"{cells}",
                         f"<= {target['delay_cells']}", cells <= target["delay_cells"]))
        elif name == "bus-entry":
            doubled = sum(count >= 2 for count in entry.values())
            rows.append((key, "bus entry bits with 2+ delay cells", f"{before['bus_entry_bits']}", f"{doubled}",
                         f"<= {target['bus_entry_bits']}", doubled <= target["bus_entry_bits"]))
        elif name == "insertion":
            insertion_max = (1.0 - target["insertion_cut"]) * before["mean_ss_ps"]
            rows.append((key, "mean clk insertion at SS (ps)", f"{before['mean_ss_ps']:.1f}",
                         f"{mean_ss:.1f}", f"<= {insertion_max:.1f}", mean_ss <= insertion_max))
        elif name == "spread":
            rows.append((key, "register arrival range at SS (ps)", f"{before['range_ss_ps']:.1f}",
                         f"{range_ss:.1f}", f"<= {before['range_ss_ps']:.1f}", range_ss <= before["range_ss_ps"]))
            rows.append((key, "register arrival range at FF (ps)", f"{before['range_ff_ps']:.1f}",
                         f"{range_ff:.1f}", f"<= {before['range_ff_ps']:.1f}", range_ff <= before["range_ff_ps"]))
        elif name == "power":
            for window in ("idle", "sustained"):
                limit = target[f"{window}_mw"]
                now = power[f"{window}_mw"]
                rows.append((key, f"{window} block power (mW)", f"{before[f'{window}_mw']:.3f}", f"{now:.3f}",
                             f"<= {limit:.3f}", now <= limit))
        elif name == "ir":
            for rail, now in sorted(drop.items()):
                last = before["ir_pct"].get(rail, max(before["ir_pct"].values()))
                rows.append((key, f"static IR drop, {rail} (%)", f"{last:.2f}", f"{now:.2f}",
                             f"<= {target['ir_pct']:.2f}", now <= target["ir_pct"]))
        elif name == "flow-timing":
            passed = verdict == "FLOW SIGNOFF PASS"
            rows.append((key, "flow timing against sign-off", "-", "PASS" if passed else "FAIL",
                         "PASS", passed))

    pending = read_pending(options.pending)
    lines = [f"{'figure':<36} {grade['baseline']:>12} {grade['revision']:>12} {'target':>12}  result",
             "-" * 86]
    missed = []
    for key, figure, last, now, limit, met in rows:
        if met:
            result = "met"
        elif key in pending:
            result = f"missed, listed as {key}"
        else:
            result = "MISSED"
            missed.append(figure)
        lines.append(f"{figure:<36} {last:>12} {now:>12} {limit:>12}  {result}")
    lines.append("")
    lines.append("Sign-off slack by mode and corner (ps): "
                 + (", ".join(f"{name} {value:+.1f}" for name, value in sorted(modes.items())) or "not given"))
    if drop:
        lines.append(f"Static IR drop from the sign-off report: {drop_source}")
    if "insertion" not in rows_wanted:
        lines.append(f"mean clk insertion at SS: {mean_ss:.1f} ps, {grade['baseline']} {before['mean_ss_ps']:.1f} ps")
    if entry:
        tally = [sum(count == cells for count in entry.values()) for cells in (0, 1)]
        lines.append(f"bus entry bits by delay cells: {tally[0]} with none, {tally[1]} with one, "
                     f"{len(entry) - sum(tally)} with two or more, of {len(entry)}")
        heavy = sorted((port for port, count in entry.items() if count >= 2), key=port_order)
        if heavy:
            shown = ", ".join(f"{port} ({entry[port]})" for port in heavy[:8])
            rest = f" and {len(heavy) - 8} more" if len(heavy) > 8 else ""
            lines.append(f"bits with two or more: {shown}{rest}")
    for name, prefix in BUS_STAGES.items():
        for corner, table in (("SS", slow), ("FF", fast)):
            stage = [value for pin, value in table.items() if pin.startswith(prefix)]
            if not stage:
                print(f"revision targets: cannot run: no {name} registers in the {corner} table", file=sys.stderr)
                return 2
            offset = statistics.fmean(stage) - statistics.fmean(table.values())
            lines.append(f"{name} offset from the mean at {corner}: {offset:+.1f} ps")
    if verdict:
        lines.append(f"flow against sign-off ({options.flow_signoff}): {verdict}")
    lines.append("REVISION TARGETS " + ("FAIL: " + ", ".join(missed) if missed else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.output:
        Path(options.output).write_text(text)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
