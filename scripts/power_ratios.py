#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratios.py    Idle and half-load power against full load
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import bus_scope

ROOT = Path(__file__).resolve().parent.parent
RUNS = ("idle", "halfload", "workload")
IDLE_MAX_PCT = 15.0
HALFLOAD_MAX_PCT = 60.0
THREADS = "4"

# Block power (standard cells and SRAMs, bus excluded) of the release 1.0
# layout rebuilt from commit 4b3f815, measured by the power stage of this
# script at commit 19e3d96 on that layout's activity files
BASELINE_IDLE_BLOCK_MW = 10.256
BASELINE_SUSTAINED_BLOCK_MW = 52.650
IDLE_TARGET_SHARE = 1.0 / 3.0
SUSTAINED_TARGET_SAVING_PCT = 15.0

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")

# Sources of the level being measured. The release's patched copy has its own
# design description.
DESIGN = json.loads((ROOT / os.environ.get("DESIGN_JSON", "design.json")).read_text())
BENCH_FILES = DESIGN["bench"]["files"]
DEFINES = [f"+define+{name}={value}" for name, value in
           {**(DESIGN.get("defines") or {}), **(DESIGN["bench"].get("defines") or {})}.items()]

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                      "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


class CannotRun(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=options.get("cwd", ROOT))
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{command[0]} failed, see {log}\n" + "\n".join(tail))


# ============================================================================
# Cell models
# ============================================================================

# Yosys cannot build the clock gates from their statetable, so they get a
# latch model here. The latch is open while CLK is low.
CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def libraries(corner):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    found = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if not matches:
                raise CannotRun(f"no {group} {threshold} {corner} library in {folder}")
            found.append(matches[0])
    return found


def cell_models(netlist, work):
    models = work / "cells.v"
    plain = work / "lib"
    plain.mkdir(parents=True, exist_ok=True)
    reads = []
    for library in libraries("TT"):
        target = plain / library.name.removesuffix(".gz")
        if library.suffix == ".gz":
            target.write_bytes(gzip.decompress(library.read_bytes()))
        else:
            target.write_bytes(library.read_bytes())
        reads.append(f"read_liberty -ignore_miss_func {target}")
    raw = work / "cells_raw.v"
    run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {raw}"])],
        work / "cells.log")

    defined = set(re.findall(r"^module\s+(\w+)", raw.read_text(), re.M))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    gates = sorted(name for name in used - defined if name.startswith("ICG"))
    missing = sorted(used - defined - set(gates))
    if missing:
        raise CannotRun("no model for " + ", ".join(missing))
    models.write_text("`timescale 1ns/1ps\n/*verilator tracing_off*/\n" + raw.read_text()
                      + "".join(CLOCK_GATE_MODEL.format(name=name) for name in gates))
    return models


# ============================================================================
# Gate-level bench
# ============================================================================

# The wrapper starts the trace at +trace_start_ns and ends the run at
# +trace_end_ns, so that the activity file holds exactly one window.
TRACE_WRAPPER = """`timescale 1ns/1ps
module power_bench;
  bufflehead_rsz_tb bench ();

  real   start_ns;
  real   end_ns;
  string file;

  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns)
        && $value$plusargs("trace_end_ns=%f", end_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      $display("TRACE start %0t", $realtime);
      #(end_ns - start_ns);
      $display("TRACE end %0t", $realtime);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""


# The cell models are compiled with tracing off, so only the nets of the
# block are traced. Traced cell internals gave half a gigabyte of C++.
def build_bench(netlist, models, work):
    wrapper = work / "power_bench.sv"
    wrapper.write_text(TRACE_WRAPPER)
    binary = work / "obj" / "bench"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "--trace-saif", "--trace-underscore",
               "--x-initial", "unique", "--x-assign", "unique", "-j", THREADS,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               *VERILATOR_WARNINGS, *DEFINES, "--top-module", "power_bench",
               "--Mdir", str(work / "obj"), "-o", "bench",
               str(models), *[str(ROOT / path) for path in BENCH_FILES[:2]],
               str(netlist), *[str(ROOT / path) for path in BENCH_FILES[2:]], str(wrapper)]
    run(command, work / "build.log")
    return binary


def build_rtl_bench(work):
    folder = work / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    sources = DESIGN["files"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", THREADS,
               *VERILATOR_WARNINGS, *DEFINES, "--top-module", "bufflehead_rsz_tb",
               "--Mdir", str(folder / "obj"), "-o", "bench",
               str(ROOT / "tb/ICGx1_ASAP7_75t_R.sv"), *[str(ROOT / path) for path in sources],
               *[str(ROOT / path) for path in BENCH_FILES]]
    run(command, folder / "build.log")
    return folder / "obj" / "bench"


def figures(log):
    values = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)", Path(log).read_text(errors="replace"), re.M):
        values[match.group(1)] = float(match.group(2))
    return values


def window(values, name):
    prefix = "idle" if name == "idle" else "load"
    try:
        return values[f"{prefix}_start_ns"], values[f"{prefix}_end_ns"]
    except KeyError:
        raise CannotRun(f"the {name} run printed no {prefix}_start_ns and {prefix}_end_ns")


# Verilator dates the SAIF from time zero when the dump starts later, and
# books the time before the dump as state 0. That time is taken off T0 and
# the duration is set to the window, so that a short window is not diluted.
def trim_saif(path, start_ns, end_ns):
    text = path.read_text()
    if not re.search(r"\(TIMESCALE\s+1\s*ps\)", text):
        raise CannotRun(f"{path} does not use a 1 ps timescale")
    before_ps = round(start_ns * 1000)
    window_ps = round((end_ns - start_ns) * 1000)

    def shorten(states):
        return f"(T0 {max(0, int(states.group(1)) - before_ps)})"

    text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {window_ps})", text, count=1)
    text = re.sub(r"\(T0 (\d+)\)", shorten, text)
    path.write_text(text)


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)")
NET_RECORD = re.compile(r"^\s*\((\S+) (\(T0 .*\))\)\s*$", re.M)


# The timer takes SAIF activity on instance pins and top ports only, and a
# flat netlist has no instance pins under the top. Each net's record is
# copied onto every cell pin on that net.
def pin_saif(path, netlist):
    text = path.read_text()
    head, _, _ = text.partition(" (INSTANCE")
    _, found, body = text.partition("(INSTANCE dut")
    if not found:
        raise CannotRun(f"{path} has no dut scope")
    nets = {name.replace("\\", ""): states for name, states in NET_RECORD.findall(body)}
    lines = [head.rstrip(), " (INSTANCE power_bench", "  (INSTANCE bench",
             "   (INSTANCE dut", "    (NET"]
    lines += [f"     ({name} {states})" for name, states in nets.items()
              if "." not in name]
    lines.append("    )")
    annotated = 0
    for _, instance, pins in INSTANCE.findall(netlist.read_text()):
        records = []
        for pin, net in PIN.findall(pins):
            states = nets.get(net.strip().lstrip("\\"))
            if states:
                records.append(f"      ({pin} {states})")
        if records:
            annotated += 1
            lines += [f"    (INSTANCE {instance.lstrip(chr(92))}", "     (NET",
                      *records, "     )", "    )"]
    lines += ["   )", "  )", " )", ")"]
    path.write_text("\n".join(lines) + "\n")
    return annotated


def period_ns():
    return str(DESIGN["clocks"][0]["period_ns"])


# ============================================================================
# Power
# ============================================================================

def measure(work, netlist, spef, scope, sdc):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries_tt = [str(path) for path in libraries("TT")]
    libraries_tt += [str(path) for path in sorted(platform.glob("fakeram*.lib"))]
    runs = []
    for name in RUNS:
        runs += [str(work / f"{name}.saif"), str(work / f"{name}.rpt"),
                 str(work / f"{name}_instances.txt")]
    environment = dict(os.environ, POWER_LIBS=" ".join(libraries_tt),
                       POWER_NETLIST=str(netlist), POWER_SPEF=str(spef),
                       POWER_SDC=str(ROOT / sdc), POWER_GROUPS=str(scope),
                       POWER_SCOPE="power_bench/bench/dut", POWER_RUNS=" ".join(runs))
    log = work / "power.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", THREADS,
                                 str(ROOT / "scripts/power_ratios.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=environment)
    results = {}
    for name in RUNS:
        report = work / f"{name}.rpt"
        if result.returncode != 0 or not report.exists():
            raise CannotRun(f"power analysis failed, see {log}")
        results[name] = bus_scope.read_sums(report)
    return results


def check_scope(netlist, groups, work, results):
    """Bus cells by a second walk, and the timer's sums over the scope list."""
    _, faults = bus_scope.check_connectivity(netlist, groups)
    for name in RUNS:
        _, run_faults = bus_scope.check_sums(
            groups, bus_scope.read_listing(work / f"{name}_instances.txt"), results[name])
        faults += [f"{name} {fault}" for fault in run_faults]
    if faults:
        raise CannotRun("bus scope check failed\n" + "\n".join(faults))


# ============================================================================
# SRAM power split
# ============================================================================

# The fake SRAM views charge a fixed energy on each clk transition whatever
# ce_in, so the clock-pin share is that energy times the toggles of the pin.
# The internal energy unit is the capacitance unit times the voltage unit
# squared, as the timer reads it. The listing keeps seven digits, so the
# split is allowed 0.1 % of the SRAM total.
def clock_energy_pj(master):
    path = Path(os.environ["FLOW_HOME"]) / f"platforms/asap7/lib/NLDM/{master}.lib"
    if not path.exists():
        raise CannotRun(f"no Liberty file {path}")
    text = path.read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"([\d.]+)(m?V)\"", text)
    clock = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not (capacitance and voltage and clock):
        raise CannotRun(f"no capacitance unit, voltage unit or clk pin in {path}")
    scale = float(capacitance.group(1)) * {"pf": 1.0, "ff": 1e-3}[capacitance.group(2).lower()]
    scale *= (float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)) ** 2
    energies = []
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\(\w+\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", clock.group(1))
        if not found:
            raise CannotRun(f"no clk {edge} in {path}")
        values = {float(value) for value in found.group(1).split(",")}
        if len(values) != 1:
            raise CannotRun(f"clk {edge} of {master} depends on the slew")
        energies.append(values.pop() * scale)
    return sum(energies) / 2.0


def clock_toggles(saif, macros):
    """Duration in ps and clk toggle count of each macro in a pin-annotated SAIF."""
    text = saif.read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration or not re.search(r"\(TIMESCALE\s+1\s*ps\)", text):
        raise CannotRun(f"{saif} has no 1 ps timescale or no duration")
    toggles = {}
    for macro in macros:
        start = text.find(f"(INSTANCE {macro}\n")
        end = text.find("(INSTANCE", start + 1)
        record = re.search(r"\(clk\s+\(T0.*?\(TC\s+(\d+)\)", text[start:end]) if start >= 0 else None
        if not record:
            raise CannotRun(f"{saif} has no clk record for {macro}")
        toggles[macro] = int(record.group(1))
    return int(duration.group(1)), toggles


def split_macros(work, listings):
    """Leakage, clock-pin and access power of each SRAM and window, in mW."""
    split = {}
    for name in RUNS:
        macros = {instance: power for instance, (master, power) in listings[name].items()
                  if bus_scope.MACRO.match(master)}
        duration_ps, toggles = clock_toggles(work / f"{name}.saif", macros)
        for instance, (master, power) in listings[name].items():
            if instance not in macros:
                continue
            internal, _, leakage, total = [value * 1e3 for value in power]
            clock = clock_energy_pj(master) * toggles[instance] / duration_ps * 1e3
            access = total - leakage - clock
            tolerance = 1e-3 * total + 1e-6
            if clock > internal + tolerance or access < -tolerance or leakage > total + tolerance:
                raise CannotRun(f"{instance} {name}: clock pin {clock:.4f} mW, internal "
                                f"{internal:.4f} mW, leakage {leakage:.4f} mW, total "
                                f"{total:.4f} mW do not add up")
            split[(instance, name)] = {"macro leakage": leakage, "macro clock": clock,
                                       "macro access": access, "total": total,
                                       "toggles": toggles[instance], "master": master}
    return split


def macro_report(work, split):
    lines = ["SRAM power of each window in mW at TT. The SRAM views are typical-only",
             "estimates, so these figures are estimates too. The clock-pin power is the",
             "view's clk energy times the clk toggles of the window's activity file, and",
             "access power is the rest above leakage.", ""]
    header = f"{'instance':<42}{'window':>10}{'clk toggles':>13}{'leakage':>10}" \
             f"{'clock pin':>11}{'access':>10}{'total':>10}"
    lines += [header, "-" * len(header)]
    order = sorted(split, key=lambda key: (key[0], RUNS.index(key[1])))
    for instance, name in order:
        values = split[(instance, name)]
        lines.append(f"{instance:<42}{WINDOW_NAMES[name]:>10}{values['toggles']:>13}"
                     f"{values['macro leakage']:>10.3f}{values['macro clock']:>11.3f}"
                     f"{values['macro access']:>10.3f}{values['total']:>10.3f}")
    lines += ["-" * len(header)]
    for name in RUNS:
        parts = [sum(values[part] for (_, window), values in split.items() if window == name)
                 for part in ("macro leakage", "macro clock", "macro access", "total")]
        lines.append(f"{'all SRAMs':<42}{WINDOW_NAMES[name]:>10}{'':>13}{parts[0]:>10.3f}"
                     f"{parts[1]:>11.3f}{parts[2]:>10.3f}{parts[3]:>10.3f}")
    (work / "macros.rpt").write_text("\n".join(lines) + "\n")


# ============================================================================
# Breakdown by unit and class
# ============================================================================

CELL_CLASSES = ("clock buffers", "clock gates", "registers", "combinational",
                "hold cells", "other buffers")
MACRO_CLASSES = ("macro clock", "macro access", "macro leakage")
CLASSES = CELL_CLASSES + MACRO_CLASSES
COLUMNS = ["clock buf", "clock gate", "registers", "comb", "hold", "other buf",
           "sram clock", "sram access", "sram leak"]
WINDOW_NAMES = {"idle": "idle", "halfload": "halfload", "workload": "sustained"}
REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
OTHER_BUFFER = re.compile(r"^(rebuffer|input|output|scan_enable_buffer|split|wire|max_cap)\d*")
UNIT = re.compile(r"^(u_\w+)\.")


class Netlist(bus_scope.Netlist):
    """The flat netlist, with the clock network and the units around a cell."""

    def nets_in(self, instance):
        return [net for _, net in self.inputs[instance]]

    def clock_network(self):
        """Clock buffers, inverters and gates reached from the clock ports."""
        found = set()
        nets = [port for port in self.ports["input"] if port in ("clk", "pclk")]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for instance, pin in self.loads.get(net, []):
                master = self.master[instance]
                if master.startswith("ICG") and pin != "CLK":
                    continue
                if not (master.startswith("ICG") or CLOCK_CELL.match(master)):
                    continue
                found.add(instance)
                for output in self.outputs[instance]:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return found

    def sink_units(self, instance, through):
        """Units of the named cells reached from an instance through unnamed ones."""
        units = set()
        stack = list(self.outputs[instance])
        seen = set(stack)
        while stack and len(seen) < 20000:
            net = stack.pop()
            for load, _ in self.loads.get(net, []):
                match = UNIT.match(load)
                if match:
                    units.add(match.group(1))
                elif through(load):
                    for output in self.outputs[load]:
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return units

    def source_units(self, instance):
        units = set()
        stack = self.nets_in(instance)
        seen = set(stack)
        while stack and len(seen) < 20000:
            driver = self.driver.get(stack.pop())
            if driver is None:
                continue
            match = UNIT.match(driver)
            if match:
                units.add(match.group(1))
                continue
            for net in self.nets_in(driver):
                if net not in seen:
                    seen.add(net)
                    stack.append(net)
        return units


def classify(netlist):
    """Class and unit of every instance."""
    clock = netlist.clock_network()
    placed = {}
    for instance, master in netlist.master.items():
        if master.startswith("ICG"):
            kind = "clock gates"
        elif instance in clock:
            kind = "clock buffers"
        elif REGISTER_CELL.match(master):
            kind = "registers"
        elif re.match(r"^hold\d+$", instance):
            kind = "hold cells"
        elif OTHER_BUFFER.match(instance) and CLOCK_CELL.match(master):
            kind = "other buffers"
        else:
            kind = "combinational"

        match = UNIT.match(instance)
        if match:
            unit = match.group(1)
        elif instance.startswith("spare_"):
            unit = "spare cells"
        else:
            if instance in clock:
                units = netlist.sink_units(instance, lambda load: load in clock)
            else:
                units = netlist.sink_units(instance, lambda load: not UNIT.match(load))
                if not units:
                    units = netlist.source_units(instance)
            if len(units) == 1:
                unit = units.pop()
            elif instance in clock:
                unit = "clock root"
            elif units:
                unit = "shared"
            else:
                unit = "ports"
        placed[instance] = (unit, kind)
    return placed


def tabulate(title, rows, columns, totals=True):
    width = max([len(row) for row in rows] + [len(title), 5])
    lines = [f"{title:<{width}}" + "".join(f"{column:>12}" for column in columns)]
    lines.append("-" * len(lines[0]))
    for row, values in rows.items():
        lines.append(f"{row:<{width}}" + "".join(f"{value:>12.3f}" for value in values))
    if totals:
        lines.append("-" * len(lines[0]))
        sums = [sum(values[index] for values in rows.values()) for index in range(len(columns))]
        lines.append(f"{'total':<{width}}" + "".join(f"{value:>12.3f}" for value in sums))
    return lines


def unit_order(units):
    return sorted(units, key=lambda unit: (not unit.startswith("u_"), unit))


def breakdown(work, netlist, groups, listings, split, results):
    """Block power of each window by unit and class, without the bus."""
    placed = classify(netlist)
    tables = {}
    for name in RUNS:
        table = {}
        for instance, (master, power) in listings[name].items():
            if groups[instance] == "bus":
                continue
            unit, kind = placed[instance]
            row = table.setdefault(unit, dict.fromkeys(CLASSES, 0.0))
            if groups[instance] == "macros":
                for part in MACRO_CLASSES:
                    row[part] += split[(instance, name)][part]
            else:
                row[kind] += power[3] * 1e3
        tables[name] = table

        rows = {unit: [table[unit][kind] for kind in CLASSES] + [sum(table[unit].values())]
                for unit in unit_order(table)}
        lines = [f"Block power of the {WINDOW_NAMES[name]} window in mW by unit and class:",
                 "standard cells and SRAMs, without the pass-through bus. SRAM columns are",
                 "estimates from typical-only views.", ""]
        lines += tabulate("unit", rows, COLUMNS + ["total"])
        total = sum(values[-1] for values in rows.values())
        expected = results[name]["cells"] + results[name]["macros"]
        if abs(total - expected) > 1e-3 * max(expected, 1.0):
            raise CannotRun(f"the {name} breakdown sums to {total:.3f} mW, not {expected:.3f} mW")
        (work / f"{name}_breakdown.rpt").write_text("\n".join(lines) + "\n")
    return tables


def summary(work, tables, results, targets):
    full = results["workload"]["cells"]
    lines = ["Power of the three windows in mW at TT. Block power is standard cells and",
             "SRAMs without the pass-through bus. The ratios take standard cells only.",
             "SRAM figures are estimates from typical-only views.", ""]
    header = f"{'window':<12}{'cells':>10}{'bus':>10}{'SRAMs':>10}{'block':>10}{'of full':>10}"
    lines += [header, "-" * len(header)]
    for name in RUNS:
        values = results[name]
        lines.append(f"{WINDOW_NAMES[name]:<12}{values['cells']:>10.3f}{values['bus']:>10.3f}"
                     f"{values['macros']:>10.3f}{values['cells'] + values['macros']:>10.3f}"
                     f"{100.0 * values['cells'] / full:>9.1f}%")
    lines.append("")
    lines.append(f"{'idle_ratio_pct':<34}{100.0 * results['idle']['cells'] / full:.1f}")
    lines.append(f"{'halfload_ratio_pct':<34}{100.0 * results['halfload']['cells'] / full:.1f}")
    lines += [f"{key:<34}{value:.3f}" for key, value in targets]
    lines.append("")

    # Excess: half-load power less the mean of idle and full-load power
    columns = ["idle", "halfload", "sustained", "excess"]

    def rows_of(groups, keys):
        rows = {}
        for key in keys:
            values = [groups[name].get(key, 0.0) for name in RUNS]
            rows[key] = values + [values[1] - (values[0] + values[2]) / 2.0]
        return rows

    by_unit = {name: {unit: sum(row.values()) for unit, row in tables[name].items()}
               for name in RUNS}
    by_class = {name: {kind: sum(row[kind] for row in tables[name].values()) for kind in CLASSES}
                for name in RUNS}
    units = unit_order(set().union(*[by_unit[name] for name in RUNS]))
    lines += tabulate("unit", rows_of(by_unit, units), columns)
    lines.append("")
    lines += tabulate("class", rows_of(by_class, CLASSES), columns)
    (work / "summary.rpt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Idle and half-load power against full load")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--spef", default="build/flow/final.spef")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--idle-max", type=float, default=IDLE_MAX_PCT)
    parser.add_argument("--halfload-max", type=float, default=HALFLOAD_MAX_PCT)
    parser.add_argument("--stage", choices=("all", "build", "simulate", "power"), default="all")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints of the grade")
    parser.add_argument("--idle-max-mw", type=float,
                        help="idle block power limit of a grade, in place of a third of release 1.0's")
    parser.add_argument("--sustained-max-mw", type=float,
                        help="sustained block power limit of a grade, in place of the saving on release 1.0")
    options = parser.parse_args()

    netlist = (ROOT / options.netlist).resolve()
    spef = (ROOT / options.spef).resolve()
    work = (ROOT / options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not netlist.exists():
        raise CannotRun(f"{netlist} not found")
    if not spef.exists():
        raise CannotRun(f"{spef} not found")

    # Benches
    if options.stage in ("all", "build"):
        models = cell_models(netlist, work)
        build_bench(netlist, models, work)
        build_rtl_bench(work)

    # Activity windows and traces
    period = period_ns()
    if options.stage in ("all", "simulate"):
        runners = {}
        for name in RUNS:
            log = work / f"rtl_{name}.log"
            runners[name] = (subprocess.Popen(
                [str(work / "rtl/obj/bench"), f"+test={name}", f"+period_ns={period}"],
                stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT), log)
        windows = {}
        for name, (process, log) in runners.items():
            process.wait()
            windows[name] = window(figures(log), name)
        gates = {}
        for name in RUNS:
            start, end = windows[name]
            log = work / f"gate_{name}.log"
            gates[name] = (subprocess.Popen(
                [str(work / "obj/bench"), f"+test={name}", f"+period_ns={period}",
                 f"+trace_start_ns={start}", f"+trace_end_ns={end}",
                 f"+trace_file={work / (name + '.saif')}", "+verilator+rand+reset+2"],
                stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT), log)
        for process, _ in gates.values():
            process.wait()
        for name, (process, log) in gates.items():
            text = log.read_text(errors="replace")
            if "TRACE end" not in text or re.search(r"ERROR|%Error|Assertion failed", text):
                raise CannotRun(f"the gate-level {name} run stopped early, see {log}")
            trim_saif(work / f"{name}.saif", *windows[name])
            pins = pin_saif(work / f"{name}.saif", netlist)
            print(f"{name}: {windows[name][0]:.0f} to {windows[name][1]:.0f} ns, "
                  f"activity on {pins} cells")

    # Bus scope
    if options.stage in ("all", "power"):
        for name in RUNS:
            (work / f"{name}.rpt").unlink(missing_ok=True)
        cells = Netlist(netlist)
        groups = bus_scope.groups(cells)
        bus_scope.write_scope(work / "scope.txt", groups)
        print(f"scope: {sum(group == 'bus' for group in groups.values())} bus cells, "
              f"{sum(group == 'macros' for group in groups.values())} SRAMs, "
              f"{sum(group == 'cells' for group in groups.values())} block cells")

        # Power per window
        results = measure(work, netlist, spef, work / "scope.txt", options.sdc)
        check_scope(cells, groups, work, results)
        listings = {name: bus_scope.read_listing(work / f"{name}_instances.txt") for name in RUNS}
        split = split_macros(work, listings)
        macro_report(work, split)
        tables = breakdown(work, cells, groups, listings, split, results)

        full = results["workload"]["cells"]
        idle_pct = 100.0 * results["idle"]["cells"] / full
        half_pct = 100.0 * results["halfload"]["cells"] / full
        block = {name: results[name]["cells"] + results[name]["macros"] for name in RUNS}
        idle_share_pct = 100.0 * block["idle"] / BASELINE_IDLE_BLOCK_MW
        saving_pct = 100.0 * (1.0 - block["workload"] / BASELINE_SUSTAINED_BLOCK_MW)
        targets = [("idle_block_baseline_mw", BASELINE_IDLE_BLOCK_MW),
                   ("sustained_block_baseline_mw", BASELINE_SUSTAINED_BLOCK_MW),
                   ("idle_block_of_baseline_pct", idle_share_pct),
                   ("sustained_block_saving_pct", saving_pct)]
        summary(work, tables, results, targets)

        print(f"{'window':<10} {'cells mW':>10} {'bus mW':>10} {'SRAMs mW':>10} {'block mW':>10}")
        for name in RUNS:
            values = results[name]
            print(f"{WINDOW_NAMES[name]:<10} {values['cells']:>10.3f} {values['bus']:>10.3f} "
                  f"{values['macros']:>10.3f} {block[name]:>10.3f}")
        print(f"FIGURE idle_power_pct {idle_pct:.1f}")
        print(f"FIGURE halfload_power_pct {half_pct:.1f}")
        for name in RUNS:
            window_name = WINDOW_NAMES[name]
            print(f"FIGURE {window_name}_block_mw {block[name]:.3f}")
            for group in bus_scope.GROUPS:
                print(f"FIGURE {window_name}_{group}_mw {results[name][group]:.3f}")
        for key, value in targets:
            print(f"FIGURE {key} {value:.3f}")

        missed = []
        if idle_pct > options.idle_max:
            missed.append(f"idle {idle_pct:.1f}% over {options.idle_max}%")
        if half_pct > options.halfload_max:
            missed.append(f"half-load {half_pct:.1f}% over {options.halfload_max}%")
        if missed:
            print("power ratios missed: " + ", ".join(missed))

        # Targets of the next release
        short = []
        if options.idle_max_mw is not None:
            print(f"FIGURE idle_block_limit_mw {options.idle_max_mw:.3f}")
            if block["idle"] > options.idle_max_mw:
                short.append(f"idle block {block['idle']:.3f} mW over {options.idle_max_mw:.3f} mW")
        elif idle_share_pct > 100.0 * IDLE_TARGET_SHARE:
            short.append(f"idle block {block['idle']:.3f} mW over a third of "
                         f"{BASELINE_IDLE_BLOCK_MW:.3f} mW")
        if options.sustained_max_mw is not None:
            print(f"FIGURE sustained_block_limit_mw {options.sustained_max_mw:.3f}")
            if block["workload"] > options.sustained_max_mw:
                short.append(f"sustained block {block['workload']:.3f} mW over {options.sustained_max_mw:.3f} mW")
        elif saving_pct < SUSTAINED_TARGET_SAVING_PCT:
            short.append(f"sustained block {block['workload']:.3f} mW is {saving_pct:.1f}% "
                         f"below {BASELINE_SUSTAINED_BLOCK_MW:.3f} mW, not "
                         f"{SUSTAINED_TARGET_SAVING_PCT:.0f}%")
        if short:
            print("power targets missed: " + ", ".join(short))
        if missed or short:
            return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, bus_scope.ScopeError) as error:
        print(f"power_ratios: {error}", file=sys.stderr)
        sys.exit(2)
