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

ROOT = Path(__file__).resolve().parent.parent
RUNS = ("idle", "halfload", "workload")
IDLE_MAX_PCT = 15.0
HALFLOAD_MAX_PCT = 60.0
THREADS = "4"

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")

BENCH_FILES = [
    "tb/sram/fakeram_256x64.sv",
    "tb/sram/fakeram7_64x256.sv",
    "tb/passthrough_agent.sv",
    "tb/bufflehead_rsz_tb.sv",
]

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
               *VERILATOR_WARNINGS, "--top-module", "power_bench",
               "--Mdir", str(work / "obj"), "-o", "bench",
               str(models), *[str(ROOT / path) for path in BENCH_FILES[:2]],
               str(netlist), *[str(ROOT / path) for path in BENCH_FILES[2:]], str(wrapper)]
    run(command, work / "build.log")
    return binary


def build_rtl_bench(work):
    folder = work / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    sources = [line.strip() for line in (ROOT / "rtl/files.f").read_text().splitlines()
               if line.strip() and not line.lstrip().startswith(("//", "#", "+", "-"))]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", THREADS,
               *VERILATOR_WARNINGS, "--top-module", "bufflehead_rsz_tb",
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
    design = json.loads((ROOT / "design.json").read_text())
    return str(design["clocks"][0]["period_ns"])


# ============================================================================
# Power
# ============================================================================

def measure(work, netlist, spef):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries_tt = [str(path) for path in libraries("TT")]
    libraries_tt += [str(path) for path in sorted(platform.glob("fakeram*.lib"))]
    runs = []
    for name in RUNS:
        runs += [str(work / f"{name}.saif"), str(work / f"{name}.rpt"),
                 str(work / f"{name}_instances.txt")]
    environment = dict(os.environ, POWER_LIBS=" ".join(libraries_tt),
                       POWER_NETLIST=str(netlist), POWER_SPEF=str(spef),
                       POWER_SDC=str(ROOT / "constraints/func.sdc"),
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
        values = re.findall(r"^(\w+)\s+([-\d.eE+]+)\s*$", report.read_text(), re.M)
        results[name] = {key: float(value) for key, value in values}
    return results


# ============================================================================
# Breakdown by unit and class
# ============================================================================

CLASSES = ("clock buffers", "clock gates", "registers", "combinational",
           "hold buffers", "other buffers")
REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
OTHER_BUFFER = re.compile(r"^(rebuffer|input|output|scan_enable_buffer|split|wire|max_cap)\d*")
UNIT = re.compile(r"^(u_\w+)\.")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)


def cell_outputs(models):
    outputs = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule",
                                   models.read_text(), re.M | re.S):
        outputs[module] = set(re.findall(r"^\s*output\s+(\w+)", body, re.M))
    return outputs


class Netlist:
    """Instances, their pins and the nets between them, read from the flat netlist."""

    def __init__(self, path, outputs):
        text = path.read_text()
        self.master = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = {}
        self.output_nets = {}
        for master, instance, pins in INSTANCE.findall(text):
            if master == "module":
                continue
            name = instance.lstrip("\\")
            self.master[name] = master
            driven = outputs.get(master)
            self.inputs[name] = []
            self.output_nets[name] = []
            for pin, net in PIN.findall(pins):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                is_output = pin in driven if driven is not None else pin.startswith("rd_out")
                if is_output:
                    self.drivers[net] = name
                    self.output_nets[name].append(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    self.inputs[name].append(net)
        self.clock_ports = [name for direction, name in PORT.findall(text)
                            if direction == "input" and name in ("clk", "pclk")]

    def clock_network(self):
        """Clock buffers, inverters and gates reached from the clock ports."""
        found = set()
        nets = list(self.clock_ports)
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
                for output in self.output_nets[instance]:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return found

    def sink_units(self, instance, through):
        """Units of the named cells reached from an instance through unnamed ones."""
        units = set()
        stack = list(self.output_nets[instance])
        seen = set(stack)
        while stack and len(seen) < 20000:
            net = stack.pop()
            for load, _ in self.loads.get(net, []):
                match = UNIT.match(load)
                if match:
                    units.add(match.group(1))
                elif through(load):
                    for output in self.output_nets[load]:
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return units

    def source_units(self, instance):
        units = set()
        stack = list(self.inputs[instance])
        seen = set(stack)
        while stack and len(seen) < 20000:
            driver = self.drivers.get(stack.pop())
            if driver is None:
                continue
            match = UNIT.match(driver)
            if match:
                units.add(match.group(1))
                continue
            for net in self.inputs[driver]:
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
            kind = "hold buffers"
        elif OTHER_BUFFER.match(instance) and CLOCK_CELL.match(master):
            kind = "other buffers"
        else:
            kind = "combinational"

        match = UNIT.match(instance)
        if match:
            unit = match.group(1)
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


def read_instances(path):
    powers = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            raise CannotRun(f"unparsed line in {path}: {line}")
        powers[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
    return powers


def excluded(instance, master):
    return master.startswith("fakeram") or "u_bus_pipeline" in instance


def tabulate(title, rows, columns, totals=True):
    width = max([len(row) for row in rows] + [len(title), 5])
    lines = [f"{title:<{width}}" + "".join(f"{column:>14}" for column in columns)]
    lines.append("-" * len(lines[0]))
    for row, values in rows.items():
        lines.append(f"{row:<{width}}" + "".join(f"{value:>14.3f}" for value in values))
    if totals:
        lines.append("-" * len(lines[0]))
        sums = [sum(values[index] for values in rows.values()) for index in range(len(columns))]
        lines.append(f"{'total':<{width}}" + "".join(f"{value:>14.3f}" for value in sums))
    return lines


def breakdown(work, netlist_path, models, results):
    """Writes the power by unit and class of each window, and the summary."""
    netlist = Netlist(netlist_path, cell_outputs(models))
    placed = classify(netlist)
    by_unit = {}
    by_class = {}
    tables = {}
    for name in RUNS:
        powers = read_instances(work / f"{name}_instances.txt")
        missing = [instance for instance in powers if instance not in placed]
        if missing:
            raise CannotRun(f"{len(missing)} instances of the timer not in the netlist, "
                            f"first {missing[0]}")
        table = {}
        for instance, (master, power) in powers.items():
            if excluded(instance, master):
                continue
            unit, kind = placed[instance]
            table.setdefault(unit, dict.fromkeys(CLASSES, 0.0))[kind] += power * 1e3
        tables[name] = table
        by_unit[name] = {unit: sum(values.values()) for unit, values in table.items()}
        by_class[name] = {kind: sum(values[kind] for values in table.values()) for kind in CLASSES}

        units = sorted(table, key=lambda unit: (not unit.startswith("u_"), unit))
        rows = {unit: [table[unit][kind] for kind in CLASSES] + [by_unit[name][unit]]
                for unit in units}
        columns = ["clock buf", "clock gate", "registers", "comb", "hold buf", "other buf",
                   "total"]
        lines = [f"Standard-cell power of the {name} window in mW, by unit and class,",
                 "without the pass-through bus stages and the macros.", ""]
        lines += tabulate("unit", rows, columns)
        total = sum(by_unit[name].values())
        if abs(total - results[name]["cells_mw"]) > 1e-3 * max(total, 1.0):
            raise CannotRun(f"the {name} breakdown sums to {total:.3f} mW, "
                            f"not {results[name]['cells_mw']:.3f} mW")
        (work / f"{name}_breakdown.rpt").write_text("\n".join(lines) + "\n")

    # Summary: ratios, and each group against the share it would have if the
    # block drew idle power between frames and full-load power on them
    full = results["workload"]["cells_mw"]
    lines = ["Standard-cell power of the three windows in mW, without the pass-through",
             "bus stages and the macros. The excess is half-load power less the mean of",
             "idle and full-load power.", ""]
    for name in RUNS:
        lines.append(f"{name:<10} {results[name]['cells_mw']:>10.3f} mW  "
                     f"{100.0 * results[name]['cells_mw'] / full:>6.1f} %")
    lines.append("")
    lines.append(f"idle_ratio_pct      {100.0 * results['idle']['cells_mw'] / full:.1f}")
    lines.append(f"halfload_ratio_pct  {100.0 * results['halfload']['cells_mw'] / full:.1f}")
    lines.append("")
    columns = ["idle", "halfload", "workload", "excess"]

    def rows_of(groups, keys):
        rows = {}
        for key in keys:
            values = [groups[name].get(key, 0.0) for name in RUNS]
            rows[key] = values + [values[1] - (values[0] + values[2]) / 2.0]
        return rows

    units = sorted(set().union(*[by_unit[name] for name in RUNS]),
                   key=lambda unit: (not unit.startswith("u_"), unit))
    lines += tabulate("unit", rows_of(by_unit, units), columns)
    lines.append("")
    classes = rows_of(by_class, CLASSES)
    classes["clock tree"] = [classes["clock buffers"][index] + classes["clock gates"][index]
                             for index in range(4)]
    lines += tabulate("class", {key: classes[key] for key in CLASSES}, columns)
    lines += tabulate("of which clock tree", {"clock tree": classes["clock tree"]}, columns,
                      totals=False)[2:]
    (work / "summary.rpt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Idle and half-load power against full load")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--spef", default="build/flow/final.spef")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--idle-max", type=float, default=IDLE_MAX_PCT)
    parser.add_argument("--halfload-max", type=float, default=HALFLOAD_MAX_PCT)
    parser.add_argument("--stage", choices=("all", "build", "simulate", "power"), default="all")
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

    # Power per window
    if options.stage in ("all", "power"):
        for name in RUNS:
            (work / f"{name}.rpt").unlink(missing_ok=True)
        results = measure(work, netlist, spef)
        breakdown(work, netlist, work / "cells.v", results)
        full = results["workload"]["cells_mw"]
        idle_pct = 100.0 * results["idle"]["cells_mw"] / full
        half_pct = 100.0 * results["halfload"]["cells_mw"] / full
        print(f"{'run':<10} {'cells mW':>10} {'bus mW':>10} {'macros mW':>10} {'total mW':>10}")
        for name in RUNS:
            values = results[name]
            print(f"{name:<10} {values['cells_mw']:>10.3f} {values['bus_mw']:>10.3f} "
                  f"{values['macros_mw']:>10.3f} {values['total_mw']:>10.3f}")
        print(f"FIGURE idle_power_pct {idle_pct:.1f}")
        print(f"FIGURE halfload_power_pct {half_pct:.1f}")
        missed = []
        if idle_pct > options.idle_max:
            missed.append(f"idle {idle_pct:.1f}% over {options.idle_max}%")
        if half_pct > options.halfload_max:
            missed.append(f"half-load {half_pct:.1f}% over {options.halfload_max}%")
        if missed:
            print("power ratios missed: " + ", ".join(missed))
            return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"power_ratios: {error}", file=sys.stderr)
        sys.exit(2)
