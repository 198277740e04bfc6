# ----------------------------------------------------------------------------
# test_clock_segments.py    Segment report on small made-up clock tables
# ----------------------------------------------------------------------------

import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "clock_segments.py"

HEADER = "pin\tkind\tarrival\tplain\tlast_wire\tcells\tpath"
ROOT_BUFFER = ("clkbuf_0_clk", "BUFx12_ASAP7_75t_SL", 20.0, 10.0)
TRUNK = ("clkbuf_1_0__f_clk", "BUFx8_ASAP7_75t_SL", 30.0, 5.0)
UNIT = ("u_sequencer.u_unit_gate.u_icg", "ICGx8DC_ASAP7_75t_SL", 15.0, 2.0)
BETWEEN = ("clkbuf_0_u_sequencer_1", "BUFx4_ASAP7_75t_SL", 25.0, 3.0)
STAGE = ("u_sequencer.u_stage_gate.u_icg", "ICGx4_ASAP7_75t_SL", 12.0, 1.0)
LEAF = ("clkbuf_leaf_0_u_sequencer_2", "BUFx4_ASAP7_75t_SL", 28.0, 4.0)
BUS_GATE = ("u_bus_pipeline.u_stage1_gate.u_icg", "ICGx8DC_ASAP7_75t_SL", 14.0, 2.0)
BUS_LEAF = ("clkbuf_leaf_0_u_bus_pipeline_1", "BUFx8_ASAP7_75t_SL", 26.0, 4.0)

# Pin, kind, cells and the wire into the pin. The arrival is their sum.
PINS = [
    ("u_sequencer.state[0]$_DFF_P_/CLK", "register", [ROOT_BUFFER, TRUNK, UNIT, BETWEEN, STAGE, LEAF], 2.0),
    ("u_bus_pipeline.stage1_data[0]$_DFF_P_/CLK", "register", [ROOT_BUFFER, TRUNK, BUS_GATE, BUS_LEAF], 1.0),
    ("u_bus_pipeline.wbk_out_data[0]$_DFF_P_/CLK", "register", [ROOT_BUFFER, TRUNK, BUS_GATE, BUS_LEAF], 3.0),
    ("u_reset_control.core_reset$_DFF_P_/CLK", "register", [ROOT_BUFFER, TRUNK], 4.0),
    ("u_line_buffer.bank[0].u_wrap.u_ram/clk", "sram", [ROOT_BUFFER, TRUNK, UNIT], 5.0),
]

PORT_COLUMNS = ["interface", "port", "register", "reference", "reference_with_parasitics", "slack",
                "arrival", "required", "launch", "external", "uncertainty", "library_hold",
                "reconvergence", "delay_cells", "delay_cell_delay", "reference_early", "reference_late",
                "register_early", "register_late", "reference_early_plain", "reference_late_plain",
                "register_early_plain", "register_late_plain", "hold_margin", "eco_hold_margin"]

# Reference early 100 (105 plain), capture late 110 (104 plain), mid points
# 106 and 102 plain: derate 5 + 6, skew -4, spread 2 + 1, uncertainty 8,
# library hold 2, so the need is 20.
PORT_ROW = {"port": "pix_tlast", "register": "u_bus_pipeline.stage1_data[0]$_DFF_P_/CLK",
            "reference": "u_sequencer.state[0]$_DFF_P_/CLK",
            "reference_with_parasitics": "u_reset_control.core_reset$_DFF_P_/CLK",
            "slack": 5.0, "arrival": 125.0, "required": 120.0, "launch": 100.0, "external": 0.0,
            "uncertainty": 8.0, "library_hold": 2.0, "reconvergence": 0.0, "delay_cells": 1,
            "delay_cell_delay": 15.0, "reference_early": 100.0, "reference_late": 112.0,
            "register_early": 95.0, "register_late": 110.0, "reference_early_plain": 105.0,
            "reference_late_plain": 107.0, "register_early_plain": 100.0, "register_late_plain": 104.0,
            "hold_margin": 10, "eco_hold_margin": 10}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def write_paths(path, scale=1.0, pins=PINS):
    lines = [HEADER]
    for name, kind, cells, last_wire in pins:
        arrival = scale * (sum(cell + wire for _, _, cell, wire in cells) + last_wire)
        entries = ";".join(f"{instance},{master},{scale * cell:.3f},{scale * wire:.3f}"
                           for instance, master, cell, wire in cells)
        lines.append(f"{name}\t{kind}\t{arrival:.3f}\t{arrival - 1.0:.3f}\t{scale * last_wire:.3f}\t"
                     f"{len(cells)}\t{entries}")
    path.write_text("\n".join(lines) + "\n")
    return path


def write_ports(path):
    lines = ["\t".join(PORT_COLUMNS)]
    for interface in ("pixel", "descriptor", "bus"):
        row = dict(PORT_ROW, interface=interface)
        lines.append("\t".join(str(row[column]) for column in PORT_COLUMNS))
    path.write_text("\n".join(lines) + "\n")
    return path


def run(tmp_path, slow, fast, ports):
    report = tmp_path / "segments.txt"
    return subprocess.run([sys.executable, str(SCRIPT), "--slow", str(slow), "--fast", str(fast),
                           "--ports", str(ports), "--output", str(report)],
                          capture_output=True, text=True)


def good_inputs(tmp_path):
    return (write_paths(tmp_path / "segments_SS.tsv", 2.0), write_paths(tmp_path / "segments_FF.tsv"),
            write_ports(tmp_path / "ports.tsv"))


def row(text, label):
    return next(line for line in text.splitlines() if line.startswith(label)).split()


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_segments_and_kinds(tmp_path):
    result = run(tmp_path, *good_inputs(tmp_path))
    assert result.returncode == 0, result.stderr
    stage = row(result.stdout, "stage gate")
    assert stage[2:5] == ["1", "1.00", "24.0"]
    assert stage[7:10] == ["1", "1.00", "12.0"]
    trunk = row(result.stdout, "trunk buffers")
    assert trunk[2:6] == ["4", "1.00", "60.0", "10.0"]
    assert row(result.stdout, "two gates")[2:] == ["1", "1"]
    assert row(result.stdout, "one gate")[2:] == ["2", "2"]
    assert row(result.stdout, "no gate")[2:] == ["1", "1"]


def test_hold_need_by_cause(tmp_path):
    result = run(tmp_path, *good_inputs(tmp_path))
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "derate, early on the reference")[-3:] == ["5.0"] * 3
    assert row(result.stdout, "capture later than reference")[-3:] == ["-4.0"] * 3
    assert row(result.stdout, "pin capacitance range")[-3:] == ["3.0"] * 3
    assert row(result.stdout, "hold need")[-3:] == ["20.0"] * 3


def test_truncated_table_fails(tmp_path):
    slow, fast, ports = good_inputs(tmp_path)
    fast.write_text(fast.read_text()[:-40])
    result = run(tmp_path, slow, fast, ports)
    assert result.returncode == 1
    assert "ends inside a line" in result.stderr


def test_register_without_path_fails(tmp_path):
    slow, fast, ports = good_inputs(tmp_path)
    lines = slow.read_text().splitlines()
    fields = lines[4].split("\t")
    lines[4] = "\t".join(fields[:5] + ["0", ""])
    slow.write_text("\n".join(lines) + "\n")
    result = run(tmp_path, slow, fast, ports)
    assert result.returncode == 1
    assert "has no clock path" in result.stderr


def test_empty_table_fails(tmp_path):
    slow, fast, ports = good_inputs(tmp_path)
    slow.write_text(HEADER + "\n")
    result = run(tmp_path, slow, fast, ports)
    assert result.returncode == 1
    assert "has no rows" in result.stderr


def test_hold_parts_that_do_not_add_up_fail(tmp_path):
    slow, fast, ports = good_inputs(tmp_path)
    ports.write_text(ports.read_text().replace("\t120.0\t", "\t121.0\t"))
    result = run(tmp_path, slow, fast, ports)
    assert result.returncode == 1
    assert "add up to" in result.stderr
