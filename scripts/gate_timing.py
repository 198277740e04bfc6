#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_timing.py    Clock gate closing and opening check
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

SPEC = ROOT / "doc/specification.rst"
SECTION = "Gate timing"
RUNS = ("halfload", "idle")
GATE_LINE = re.compile(r"^GATE (\S+) last_open (-?\d+) first_open (-?\d+) open_cycles (\d+)"
                       r"(?: window_last_open (-?\d+) window_first_open (-?\d+))?$", re.M)
MEETS_LINE = re.compile(r"^FIGURE load_meets (\d+)$", re.M)
CAPTURES_LINE = re.compile(r"^FIGURE bank_captures (\d+)$", re.M)

# The run built to bring both loads onto the queue's read port in one cycle
MEET_RUN = "test=load_meet"
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\s*\n?", re.S | re.M)
# The clock and macros of the grade being judged, from its design description
DESIGN = json.loads((ROOT / os.environ.get("DESIGN_JSON", "design.json")).read_text())
PERIOD_NS = DESIGN["clocks"][0]["period_ns"]
DEFINES = {**(DESIGN.get("defines") or {}), **(DESIGN["bench"].get("defines") or {})}


class CannotRun(Exception):
    pass


# ============================================================================
# Rules from the specification
# ============================================================================

def read_rules(spec):
    """Gate patterns, the cycle from which each stays closed and its first open cycle.

    The first table of the section holds the gaps. A second table, where
    the specification has one, holds the rows that differ in the windows
    after a discarded request and while a beat waits for its request.
    """
    text = spec.read_text()
    start = text.find(f"\n{SECTION}\n")
    if start < 0:
        raise CannotRun(f"no section {SECTION} in {spec}")
    body = text[start:]
    heading = re.search(r"\n\d+(\.\d+)* \S.*\n[=-]+\n", body)
    if heading:
        body = body[:heading.start()]
    tables = re.findall(r"^(=+(?:\s+=+)+)\n(.*?)\n\1\n(.*?)\n\1\n", body, re.S | re.M)
    tables = [(header, rows) for _, header, rows in tables if header.startswith("Gates")]
    if not tables:
        raise CannotRun(f"no table of gates in section {SECTION}")
    if len(tables) > 2:
        raise CannotRun(f"section {SECTION} has {len(tables)} tables of gates, expected one or two")
    gaps = table_rules(tables[0][1])
    windows = table_rules(tables[1][1]) + gaps if len(tables) == 2 else None
    return gaps, windows


def table_rules(rows):
    rules = []
    for line in rows.splitlines():
        match = re.match(r"^``(\S+)``\s+(\d+|none)\s+(\d+|none|any)(\s|$)", line)
        if not match:
            raise CannotRun(f"unparsed row in {SECTION}: {line}")
        closed = None if match.group(2) == "none" else int(match.group(2))
        opens = int(match.group(3)) if match.group(3).isdigit() else None
        rules.append((match.group(1), closed, opens))
    return rules


# ============================================================================
# Sources
# ============================================================================

# The design description names the RTL files. The source folder holds the
# testbench.
def rtl_sources(replacements, source):
    named = {Path(path).name: path for path in replacements}
    sources = [str(source / "tb/ICGx1_ASAP7_75t_R.sv")]
    for path in DESIGN["files"]:
        name = Path(path).name
        sources.append(named.pop(name, str(ROOT / path)))
    if named:
        raise CannotRun(f"no design source named {', '.join(named)}")
    missing = [path for path in sources if not Path(path).exists()]
    if missing:
        raise CannotRun(f"missing sources: {', '.join(missing)}")
    return sources, ["ICGx1_ASAP7_75t_R"]


# The kit's clock gate models need their timing checks to gate at all, so
# every clock gate cell of the netlist gets the behavioural model instead.
def netlist_sources(netlist, work, source):
    cells = work / "cells.v"
    scan_shift.write_cell_models(str(cells))
    used = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M)))
    if not used:
        raise CannotRun(f"no clock gate cells in {netlist}")
    model = (source / "tb/ICGx1_ASAP7_75t_R.sv").read_text()
    text = MODULE.sub(lambda found: "" if found.group(1).startswith("ICG") else found.group(0),
                      cells.read_text())
    for cell in used:
        text += "\n" + model.replace("ICGx1_ASAP7_75t_R", cell)
    cells.write_text(text)
    return [str(cells), str(netlist)], used


def write_files(work, design, gate_cells, source, rtl):
    binds = work / "gate_binds.sv"
    lines = [f"bind {cell} gate_probe probe (.CLK(CLK), .ENA(ENA));\n" for cell in gate_cells]
    monitor = (source / "tb/gate_monitor.sv").read_text()
    if rtl and re.search(r"^module queue_meet_probe\b", monitor, re.M):
        lines.append("bind descriptor_queue queue_meet_probe meet_probe (.clk(clk), "
                     ".core_reset(core_reset), .h_wants(h_wants), .v_wants(v_wants), "
                     ".read_issue(read_issue));\n")
    bank_probe = rtl and re.search(r"^module bank_read_probe\b", monitor, re.M) is not None
    if bank_probe:
        capture_enables = ", ".join(f"g_quad_words.bank[{bank}].u_capture_gate.enable"
                                    for bank in reversed(range(8)))
        lines.append("bind line_buffer bank_read_probe read_probe (.clk(clk), "
                     ".core_reset(core_reset), .read_valid(read_valid), "
                     ".read_bank_enable(read_bank_enable), .read_pending(read_pending), "
                     f".upper_2(g_quad_words.upper_2), .capture_enable({{{capture_enables}}}));\n")
    binds.write_text("".join(lines))

    # Every macro model of the source folder, which holds the grade's own
    bench = [str(source / re.sub(r"^.*?(?=\btb/)", "", path))
             for path in json.loads((ROOT / "design.json").read_text())["bench"]["files"]]
    models = sorted(str(path) for path in (source / "tb/sram").glob("*.sv"))
    if not models:
        raise CannotRun(f"no macro models in {source / 'tb/sram'}")
    files = work / "files.f"
    sources = ([f"+define+{name}={value}" for name, value in DEFINES.items()] + models + design
               + [path for path in bench if "/tb/sram/" not in path]
               + [str(source / "tb/gate_monitor.sv"), str(binds)])
    files.write_text("\n".join(sources) + "\n")
    return files, bank_probe


# ============================================================================
# Runs and check
# ============================================================================

def run_plusargs(run):
    """A run is a test name (idle), a run name (test=random,seed=2) or plusargs."""
    if "=" not in run:
        return [f"+test={run}"]
    if run.startswith("+"):
        return run.split()
    return [f"+{item}" for item in run.split(",")]


def run_name(run):
    return ",".join(item.lstrip("+") for item in run_plusargs(run))


def simulate(work, files, run):
    name = run_name(run)
    log = work / f"{re.sub(r'[=,]', '_', name)}.log"
    command = 'source tools/simulate_bench.sh && simulate_bench "$@"'
    result = subprocess.run(["bash", "-c", command, "simulate", str(files), "gate_bench", "1ns/1ps",
                             str(log), *run_plusargs(run), f"+period_ns={PERIOD_NS}"], cwd=ROOT)
    text = log.read_text(errors="replace") if log.exists() else ""
    if "BENCH PASS" not in text or re.search(r"BENCH FAIL|^ERROR|Assertion failed", text, re.M):
        raise CannotRun(f"the {name} run did not pass (simulator exit {result.returncode}), see {log}")
    return text


# The probe is bound to the RTL's queue, which a netlist does not keep, so
# the meeting is counted and required on the RTL alone.
def load_meets(text, run, rtl):
    """Reads of the queue that both contexts wanted, where a probe counts them."""
    found = MEETS_LINE.findall(text)
    if not found and (run_name(run) != MEET_RUN or not rtl):
        return None
    if len(found) != 1:
        raise CannotRun(f"the {run_name(run)} run printed {len(found)} load meet figures")
    meets = int(found[0])
    if run_name(run) == MEET_RUN and meets == 0:
        raise CannotRun(f"the {MEET_RUN} run never brought both loads onto the read port")
    return meets


# The bank read probe fails its run on a wrong read itself. Its figure shows
# that it was bound and ran to the end.
def bank_captures(text, run, bank_probe):
    """Bank reads whose capture the probe checked, where it is bound."""
    found = CAPTURES_LINE.findall(text)
    if not bank_probe:
        return None
    if len(found) != 1:
        raise CannotRun(f"the {run_name(run)} run printed {len(found)} bank capture figures")
    return int(found[0])


def gate_name(path):
    name = path.split(".dut.", 1)[-1]
    name = re.sub(r"\.probe$", "", name)
    return re.sub(r"\.u_icg$", "", name)


def rule(rules, name):
    matches = [(closed, opens) for pattern, closed, opens in rules if fnmatch.fnmatchcase(name, pattern)]
    if not matches:
        raise CannotRun(f"no rule in {SECTION} for {name}")
    return matches[0]


def judge(run, name, kind, rules, last, first):
    closed, opens = rule(rules, name)
    verdicts = []
    failures = []
    if closed is not None and last >= closed:
        verdicts.append("LATE")
        failures.append(f"{run}: {name} open in {kind} cycle {last}, closed from {closed}")
    if opens is not None and 0 <= first < opens:
        verdicts.append("EARLY")
        failures.append(f"{run}: {name} opened {first} cycles after the offer that ends a {kind}, "
                        f"opens from {opens}")
    if verdicts:
        verdict = " ".join(verdicts)
    elif closed is None and opens is None:
        verdict = "unchecked"
    else:
        verdict = "ok"
    line = (f"{run:<24} {kind:<6} {name:<50} closed_from {str(closed):>4}  last_open {last:>6}  "
            f"opens_from {str(opens):>4}  first_open {first:>6}  {verdict}")
    return line, failures


def check(text, rules, run, expected):
    gap_rules, window_rules = rules
    gaps = re.search(r"^GAPS (\d+)$", text, re.M)
    if not gaps or int(gaps.group(1)) == 0:
        raise CannotRun(f"the {run} run had no gap between requests")
    windows = re.search(r"^WINDOWS (\d+)$", text, re.M)
    windows = int(windows.group(1)) if windows else 0
    if windows > 0 and window_rules is None:
        raise CannotRun(f"the {run} run had windows, and {SECTION} has no table for them")
    gates = []
    for path, last, first, cycles, window_last, window_first in GATE_LINE.findall(text):
        if windows > 0 and not window_last:
            raise CannotRun(f"the {run} run had windows, and {gate_name(path)} reported none")
        gates.append((gate_name(path), int(last), int(first), int(cycles),
                      int(window_last or -1), int(window_first or -1)))
    if not gates:
        raise CannotRun(f"the {run} run reported no gate")
    if expected is not None and len(gates) != expected:
        raise CannotRun(f"the {run} run reported {len(gates)} gates, the netlist has {expected}")
    failures = []
    lines = []
    for name, last, first, _, window_last, window_first in sorted(gates):
        line, missed = judge(run, name, "gap", gap_rules, last, first)
        lines.append(line)
        failures += missed
        if windows > 0:
            line, missed = judge(run, name, "window", window_rules, window_last, window_first)
            lines.append(line)
            failures += missed
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Clock gate closing and opening check")
    parser.add_argument("--netlist", help="gate-level netlist, otherwise the RTL")
    parser.add_argument("--source", default=".",
                        help="folder holding the tb folder to simulate, such as the patched testbench")
    parser.add_argument("--spec", default=str(SPEC), help="specification that holds the rules")
    parser.add_argument("--work", default="build/gate_timing/rtl")
    parser.add_argument("--runs", nargs="*", default=list(RUNS),
                        help="runs whose gaps are checked, as test names, run names or plusargs")
    parser.add_argument("--measure", nargs="*", default=[],
                        help="runs simulated for their figures alone, with no gap check")
    parser.add_argument("replacements", nargs="*",
                        help="RTL files that replace the design sources of the same name")
    options = parser.parse_args()

    work = (ROOT / options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = (ROOT / options.source).resolve()
    try:
        if not options.runs and not options.measure:
            raise CannotRun("no run given")
        rules = read_rules((ROOT / options.spec).resolve())
        if options.netlist:
            netlist = (ROOT / options.netlist).resolve()
            if not netlist.exists():
                raise CannotRun(f"{netlist} not found")
            design, cells = netlist_sources(netlist, work, source)
            expected = len(re.findall(r"^\s*ICG\w+\s", netlist.read_text(), re.M))
        else:
            design, cells = rtl_sources(options.replacements, source)
            expected = None
        files, bank_probe = write_files(work, design, cells, source, not options.netlist)
        report = []
        failures = []
        figures = []
        for run in options.runs + options.measure:
            text = simulate(work, files, run)
            meets = load_meets(text, run, not options.netlist)
            captures = bank_captures(text, run, bank_probe)
            gaps = re.search(r"^GAPS (\d+)$", text, re.M)
            windows = re.search(r"^WINDOWS (\d+)$", text, re.M)
            figures.append(f"{run_name(run):<36} gaps {gaps.group(1) if gaps else '-':>5}  "
                           f"windows {windows.group(1) if windows else '-':>5}  "
                           f"load_meets {'-' if meets is None else meets:>4}  "
                           f"bank_captures {'-' if captures is None else captures:>7}")
            if run in options.runs:
                lines, missed = check(text, rules, run_name(run), expected)
                report += lines
                failures += missed
    except (CannotRun, OSError) as error:
        print(f"gate_timing: {error}")
        print("GATE TIMING FAIL")
        return 1

    (work / "gate_timing.rpt").write_text("\n".join(figures + report) + "\n")
    for line in figures:
        print(line)
    for line in failures:
        print(line)
    print(f"{len(report)} gate checks, {len(failures)} failed, report {work / 'gate_timing.rpt'}")
    print("GATE TIMING FAIL" if failures else "GATE TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
