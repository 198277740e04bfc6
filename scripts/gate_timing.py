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
GATE_LINE = re.compile(r"^GATE (\S+) last_open (-?\d+) first_open (-?\d+) open_cycles (\d+)$", re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\s*\n?", re.S | re.M)
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]


class CannotRun(Exception):
    pass


# ============================================================================
# Rules from the specification
# ============================================================================

def read_rules():
    """Gate patterns, the gap cycle from which each stays closed and its first open cycle."""
    text = SPEC.read_text()
    start = text.find(f"\n{SECTION}\n")
    if start < 0:
        raise CannotRun(f"no section {SECTION} in {SPEC.name}")
    body = text[start:]
    tables = re.findall(r"^(=+(?:\s+=+)+)\n(.*?)\n\1\n(.*?)\n\1\n", body, re.S | re.M)
    if not tables:
        raise CannotRun(f"no table in section {SECTION}")
    header, rows = tables[0][1], tables[0][2]
    if not header.startswith("Gates"):
        raise CannotRun(f"the first table of {SECTION} does not list gates")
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

def rtl_sources(replacements):
    design = json.loads((ROOT / "design.json").read_text())
    named = {Path(path).name: path for path in replacements}
    sources = ["tb/ICGx1_ASAP7_75t_R.sv"]
    for path in design["files"]:
        sources.append(named.pop(Path(path).name, path))
    if named:
        raise CannotRun(f"no design source named {', '.join(named)}")
    return sources, ["ICGx1_ASAP7_75t_R"]


# The kit's clock gate models need their timing checks to gate at all, so
# every clock gate cell of the netlist gets the behavioural model instead.
def netlist_sources(netlist, work):
    cells = work / "cells.v"
    scan_shift.write_cell_models(str(cells))
    used = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M)))
    if not used:
        raise CannotRun(f"no clock gate cells in {netlist}")
    model = (ROOT / "tb/ICGx1_ASAP7_75t_R.sv").read_text()
    text = MODULE.sub(lambda found: "" if found.group(1).startswith("ICG") else found.group(0),
                      cells.read_text())
    for cell in used:
        text += "\n" + model.replace("ICGx1_ASAP7_75t_R", cell)
    cells.write_text(text)
    return [str(cells), str(netlist)], used


def write_files(work, design, gate_cells):
    binds = work / "gate_binds.sv"
    binds.write_text("".join(f"bind {cell} gate_probe probe (.CLK(CLK), .ENA(ENA));\n"
                             for cell in gate_cells))
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    files = work / "files.f"
    sources = ([path for path in bench["files"] if path.startswith("tb/sram/")] + design
               + [path for path in bench["files"] if not path.startswith("tb/sram/")]
               + ["tb/gate_monitor.sv", str(binds)])
    files.write_text("\n".join(sources) + "\n")
    return files


# ============================================================================
# Runs and check
# ============================================================================

def simulate(work, files, run):
    log = work / f"{run}.log"
    command = 'source tools/simulate_bench.sh && simulate_bench "$@"'
    result = subprocess.run(["bash", "-c", command, "simulate", str(files), "gate_bench", "1ns/1ps",
                             str(log), f"+test={run}", f"+period_ns={PERIOD_NS}"], cwd=ROOT)
    text = log.read_text(errors="replace") if log.exists() else ""
    if "BENCH PASS" not in text or re.search(r"BENCH FAIL|^ERROR", text, re.M):
        raise CannotRun(f"the {run} run did not pass (simulator exit {result.returncode}), see {log}")
    return text


def gate_name(path):
    name = path.split(".dut.", 1)[-1]
    name = re.sub(r"\.probe$", "", name)
    return re.sub(r"\.u_icg$", "", name)


def check(text, rules, run, expected):
    gaps = re.search(r"^GAPS (\d+)$", text, re.M)
    if not gaps or int(gaps.group(1)) == 0:
        raise CannotRun(f"the {run} run had no gap between requests")
    gates = [(gate_name(path), int(last), int(first), int(cycles))
             for path, last, first, cycles in GATE_LINE.findall(text)]
    if not gates:
        raise CannotRun(f"the {run} run reported no gate")
    if expected is not None and len(gates) != expected:
        raise CannotRun(f"the {run} run reported {len(gates)} gates, the netlist has {expected}")
    failures = []
    lines = []
    for name, last, first, cycles in sorted(gates):
        matches = [(closed, opens) for pattern, closed, opens in rules
                   if fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            raise CannotRun(f"no rule in {SECTION} for {name}")
        closed, opens = matches[0]
        verdicts = []
        if closed is not None and last >= closed:
            verdicts.append("LATE")
            failures.append(f"{run}: {name} open in gap cycle {last}, closed from {closed}")
        if opens is not None and 0 <= first < opens:
            verdicts.append("EARLY")
            failures.append(f"{run}: {name} opened {first} cycles after an offer, opens from {opens}")
        if verdicts:
            verdict = " ".join(verdicts)
        elif closed is None and opens is None:
            verdict = "unchecked"
        else:
            verdict = "ok"
        lines.append(f"{run:<9} {name:<50} closed_from {str(closed):>4}  last_open {last:>6}  "
                     f"opens_from {str(opens):>4}  first_open {first:>6}  {verdict}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Clock gate closing and opening check")
    parser.add_argument("--netlist", help="gate-level netlist, otherwise the RTL")
    parser.add_argument("--work", default="build/gate_timing/rtl")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("replacements", nargs="*",
                        help="RTL files that replace the design sources of the same name")
    options = parser.parse_args()

    work = (ROOT / options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        rules = read_rules()
        if options.netlist:
            netlist = (ROOT / options.netlist).resolve()
            if not netlist.exists():
                raise CannotRun(f"{netlist} not found")
            design, cells = netlist_sources(netlist, work)
            expected = len(re.findall(r"^\s*ICG\w+\s", netlist.read_text(), re.M))
        else:
            design, cells = rtl_sources(options.replacements)
            expected = None
        files = write_files(work, design, cells)
        report = []
        failures = []
        for run in options.runs:
            lines, missed = check(simulate(work, files, run), rules, run, expected)
            report += lines
            failures += missed
    except (CannotRun, OSError) as error:
        print(f"gate_timing: {error}")
        print("GATE TIMING FAIL")
        return 1

    (work / "gate_timing.rpt").write_text("\n".join(report) + "\n")
    for line in failures:
        print(line)
    print(f"{len(report)} gate checks, {len(failures)} failed, report {work / 'gate_timing.rpt'}")
    print("GATE TIMING FAIL" if failures else "GATE TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
