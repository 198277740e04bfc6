# ----------------------------------------------------------------------------
# test_revision_targets.py    Revision targets on small made-up layouts
# ----------------------------------------------------------------------------

import json
import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "revision_targets.py"

# Register clock arrivals (ps), late at SS and early at FF
REGISTERS = [
    ("u_sequencer.state[0]$_DFF_P_/CLK", 310.0, 170.0),
    ("u_sequencer.state[1]$_DFF_P_/CLK", 320.0, 176.0),
    ("u_bus_pipeline.stage1_data[0]$_DFF_P_/CLK", 306.0, 174.0),
    ("u_bus_pipeline.wbk_out_data[0]$_DFF_P_/CLK", 312.0, 172.0),
]

# Sign-off figures in ns, 1.6 GHz grade
SLACK = {
    "setup_slack_func_SS_ns": 0.0121, "setup_slack_shift_SS_ns": 0.0134,
    "setup_slack_func_FF_ns": 0.1500, "setup_slack_shift_FF_ns": 0.1600,
    "hold_slack_func_FF_ns": 0.0062, "hold_slack_shift_FF_ns": 0.0058,
    "hold_slack_func_SS_ns": 0.0200, "hold_slack_shift_SS_ns": 0.0200,
    "setup_slack_ns": 0.0121, "hold_slack_ns": 0.0058,
}
IR_ITEMS = [
    {"name": "drop/VDD", "status": "pass", "text": "0.91000 % (at most 3), 6.37 mV at input1 (2.4, 3.5)"},
    {"name": "drop/VSS", "status": "pass", "text": "0.72000 % (at most 3), 5.04 mV at clkbuf_leaf_1 (65.4, 125.3)"},
]

POWER_LOG = """\
FIGURE idle_power_pct 4.0
FIGURE idle_block_mw 2.600
FIGURE sustained_block_mw 47.000
"""

# Components, and nets as (name, connections). Data bit 0 has its delay
# cell at the pin ahead of the port buffer, and the valid bit a fast
# buffer to the stage 1 gate and a delay cell to its register.
COMPONENTS = [
    ("entry_delay_0", "HB4xp67_ASAP7_75t_R"),
    ("entry_buffer_0", "BUFx2_ASAP7_75t_R"),
    ("entry_delay_1", "HB4xp67_ASAP7_75t_R"),
    ("entry_buffer_1", "BUFx2_ASAP7_75t_R"),
    ("input_valid", "BUFx3_ASAP7_75t_SL"),
    ("entry_delay_valid", "HB4xp67_ASAP7_75t_R"),
    ("u_bus_pipeline.u_stage1_gate.u_icg", "ICGx8DC_ASAP7_75t_SL"),
    ("u_bus_pipeline.stage1_data[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L"),
    ("u_bus_pipeline.stage1_data[1]$_DFF_P_", "SDFHx1_ASAP7_75t_L"),
    ("u_bus_pipeline.stage1_valid$_DFF_P_", "SDFHx1_ASAP7_75t_L"),
]
NETS = [
    ("wbk_in_data[0]", [("PIN", "wbk_in_data[0]"), ("entry_delay_0", "A")]),
    ("delay_net_0", [("entry_delay_0", "Y"), ("entry_buffer_0", "A")]),
    ("data_net_0", [("entry_buffer_0", "Y"), ("u_bus_pipeline.stage1_data[0]$_DFF_P_", "D")]),
    ("wbk_in_data[1]", [("PIN", "wbk_in_data[1]"), ("entry_delay_1", "A")]),
    ("delay_net_1", [("entry_delay_1", "Y"), ("entry_buffer_1", "A")]),
    ("data_net_1", [("entry_buffer_1", "Y"), ("u_bus_pipeline.stage1_data[1]$_DFF_P_", "D")]),
    ("wbk_in_valid", [("PIN", "wbk_in_valid"), ("input_valid", "A")]),
    ("valid_net", [("input_valid", "Y"), ("u_bus_pipeline.u_stage1_gate.u_icg", "ENA"),
                   ("entry_delay_valid", "A")]),
    ("valid_delay_net", [("entry_delay_valid", "Y"), ("u_bus_pipeline.stage1_valid$_DFF_P_", "D")]),
]
PORTS = ["wbk_in_data[0]", "wbk_in_data[1]", "wbk_in_valid"]

# A second delay cell from the hold ECO between bit 1's buffer and register
SECOND_DELAY = ("hold_eco_delay_1", "HB1xp67_ASAP7_75t_R")
SECOND_NETS = [
    ("data_net_1", [("entry_buffer_1", "Y"), ("hold_eco_delay_1", "A")]),
    ("eco_net_1", [("hold_eco_delay_1", "Y"), ("u_bus_pipeline.stage1_data[1]$_DFF_P_", "D")]),
]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def write_def(path, components=COMPONENTS, nets=NETS):
    lines = ["VERSION 5.8 ;", "DESIGN bufflehead_rsz ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components)} ;"]
    for index, (name, master) in enumerate(components):
        lines.append(f"    - {name} {master} + PLACED ( {1000 * index} 0 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for port in PORTS:
        lines += [f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -18 0 ) ( 18 72 )", "        + PLACED ( 0 5000 ) E ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        joined = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        lines += [f"    - {name} {joined} + USE SIGNAL", "      + ROUTED M2 ( 100 200 ) ( 300 * )",
                  "      NEW M2 ( 300 200 ) VIA23 ;"]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def write_segments(path, column):
    lines = ["pin\tkind\tarrival\tplain\tlast_wire\tcells\tpath"]
    for name, *arrival in REGISTERS:
        value = arrival[column]
        lines.append(f"{name}\tregister\t{value:.3f}\t{value - 10:.3f}\t2.000\t1\t"
                     f"clkbuf_0_clk,BUFx12_ASAP7_75t_SL,{value - 12:.3f},10.000")
    path.write_text("\n".join(lines) + "\n")
    return path


def write_report(path, figures=None, items=IR_ITEMS):
    figures = dict(SLACK, ir_drop_pct=0.91) if figures is None else figures
    checks = {"ir": {"status": "pass", "items": items}} if items is not None else {}
    path.write_text(json.dumps({"figures": figures, "checks": checks}))
    return path


def good_inputs(tmp_path):
    flow = tmp_path / "flow_signoff.txt"
    flow.write_text("flow SS func setup +12.0 ps, sign-off +12.1 ps\nFLOW SIGNOFF PASS\n")
    power = tmp_path / "power.log"
    power.write_text(POWER_LOG)
    return {
        "--report": write_report(tmp_path / "report.json"),
        "--def": write_def(tmp_path / "final.def"),
        "--slow": write_segments(tmp_path / "segments_SS.tsv", 0),
        "--fast": write_segments(tmp_path / "segments_FF.tsv", 1),
        "--power": power,
        "--flow-signoff": flow,
        "--pending": tmp_path / "pending",
    }


def run(inputs, grade="1600"):
    arguments = [sys.executable, str(SCRIPT), "--grade", grade]
    for option, path in inputs.items():
        arguments += [option, str(path)]
    return subprocess.run(arguments, capture_output=True, text=True)


def row(text, label):
    return next(line for line in text.splitlines() if line.startswith(label))


# ----------------------------------------------------------------------------
# 1.6 GHz grade
# ----------------------------------------------------------------------------

def test_good_layout_meets_every_target(tmp_path):
    result = run(good_inputs(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[0].split()[1:5] == ["release", "1.3", "release", "1.7"]
    assert row(result.stdout, "setup at SS").split()[-4:] == ["+12.1", ">=", "+10.0", "met"]
    assert row(result.stdout, "hold at FF").split()[-4:] == ["+5.8", ">=", "+5.0", "met"]
    assert row(result.stdout, "bus entry bits").split()[-4:] == ["0", "<=", "0", "met"]
    assert row(result.stdout, "static IR drop, VDD").split()[-4:] == ["0.91", "<=", "3.00", "met"]
    assert row(result.stdout, "static IR drop, VSS").split()[-4:] == ["0.72", "<=", "3.00", "met"]
    assert row(result.stdout, "flow timing").split()[-3:] == ["PASS", "PASS", "met"]
    assert "0 with none, 3 with one, 0 with two or more, of 3" in result.stdout
    assert "by rail" in result.stdout
    assert result.stdout.rstrip().endswith("REVISION TARGETS PASS")


def test_bus_bit_with_two_delay_cells_misses(tmp_path):
    inputs = good_inputs(tmp_path)
    nets = [net for net in NETS if net[0] != "data_net_1"] + SECOND_NETS
    write_def(inputs["--def"], COMPONENTS + [SECOND_DELAY], nets)
    result = run(inputs)
    assert result.returncode == 1
    assert row(result.stdout, "bus entry bits").split()[-4:] == ["1", "<=", "0", "MISSED"]
    assert "0 with none, 2 with one, 1 with two or more, of 3" in result.stdout
    assert "wbk_in_data[1] (2)" in result.stdout


def test_missed_bus_entry_listed_as_open(tmp_path):
    inputs = good_inputs(tmp_path)
    nets = [net for net in NETS if net[0] != "data_net_1"] + SECOND_NETS
    write_def(inputs["--def"], COMPONENTS + [SECOND_DELAY], nets)
    inputs["--pending"].write_text("grade-bus-entry  a second delay cell on one bit\n")
    result = run(inputs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "bus entry bits").endswith("missed, listed as grade-bus-entry")


def test_bus_bit_to_nowhere_cannot_run(tmp_path):
    inputs = good_inputs(tmp_path)
    nets = [net for net in NETS if net[0] != "data_net_0"]
    write_def(inputs["--def"], COMPONENTS, nets)
    result = run(inputs)
    assert result.returncode == 2
    assert "entry_buffer_0 on the bus entry drives no net" in result.stderr


def test_missing_flow_signoff_cannot_run(tmp_path):
    inputs = good_inputs(tmp_path)
    inputs["--flow-signoff"].unlink()
    result = run(inputs)
    assert result.returncode == 2
    assert "flow_signoff.txt not found" in result.stderr


def test_missing_flow_signoff_line_cannot_run(tmp_path):
    inputs = good_inputs(tmp_path)
    inputs["--flow-signoff"].write_text("FLOW SIGNOFF PASS\nflow SS func setup +12.0 ps\n")
    result = run(inputs)
    assert result.returncode == 2
    assert "does not end in FLOW SIGNOFF" in result.stderr
    inputs["--flow-signoff"].write_text("FLOW SIGNOFF FAIL:\n")
    assert run(inputs).returncode == 2


def test_flow_signoff_fail_misses(tmp_path):
    inputs = good_inputs(tmp_path)
    inputs["--flow-signoff"].write_text("FLOW SIGNOFF FAIL: hold at FF 3.1 ps above sign-off's\n")
    result = run(inputs)
    assert result.returncode == 1
    assert row(result.stdout, "flow timing").split()[-3:] == ["FAIL", "PASS", "MISSED"]
    assert "FLOW SIGNOFF FAIL: hold at FF 3.1 ps above sign-off's" in result.stdout


def test_missing_ir_figure_cannot_run(tmp_path):
    inputs = good_inputs(tmp_path)
    write_report(inputs["--report"], dict(SLACK), items=None)
    result = run(inputs)
    assert result.returncode == 2
    assert "has no IR drop" in result.stderr


def test_unread_ir_item_cannot_run(tmp_path):
    inputs = good_inputs(tmp_path)
    write_report(inputs["--report"], items=[dict(IR_ITEMS[0], text="not computed")])
    result = run(inputs)
    assert result.returncode == 2
    assert "drop/VDD reads 'not computed'" in result.stderr


def test_worst_rail_alone_judged_when_no_rails(tmp_path):
    inputs = good_inputs(tmp_path)
    write_report(inputs["--report"], dict(SLACK, ir_drop_pct=3.2), items=[])
    result = run(inputs)
    assert result.returncode == 1
    assert row(result.stdout, "static IR drop, worst rail").split()[-4:] == ["3.20", "<=", "3.00", "MISSED"]
    assert "worst rail only" in result.stdout


def test_rail_over_limit_misses(tmp_path):
    inputs = good_inputs(tmp_path)
    items = [IR_ITEMS[0], dict(IR_ITEMS[1], text="3.10000 % (at most 3), 21.7 mV at x (1, 1)")]
    write_report(inputs["--report"], items=items)
    result = run(inputs)
    assert result.returncode == 1
    assert row(result.stdout, "static IR drop, VSS").endswith("MISSED")
    assert row(result.stdout, "static IR drop, VDD").endswith("met")


def test_missing_mode_cannot_run(tmp_path):
    inputs = good_inputs(tmp_path)
    figures = {name: value for name, value in SLACK.items() if name != "hold_slack_shift_FF_ns"}
    write_report(inputs["--report"], dict(figures, ir_drop_pct=0.91))
    result = run(inputs)
    assert result.returncode == 2
    assert "has no hold_slack_shift_FF_ns" in result.stderr


def test_shift_mode_setup_judged(tmp_path):
    inputs = good_inputs(tmp_path)
    write_report(inputs["--report"], dict(SLACK, setup_slack_shift_SS_ns=0.0081, ir_drop_pct=0.91))
    result = run(inputs)
    assert result.returncode == 1
    assert row(result.stdout, "setup at SS").split()[-4:] == ["+8.1", ">=", "+10.0", "MISSED"]


def test_power_and_spread_against_release13(tmp_path):
    inputs = good_inputs(tmp_path)
    inputs["--power"].write_text(POWER_LOG.replace("47.000", "47.200"))
    result = run(inputs)
    assert result.returncode == 1
    assert row(result.stdout, "sustained block power").split()[-5:] == ["48.110", "47.200", "<=", "47.148",
                                                                      "MISSED"]
    assert row(result.stdout, "register arrival range at SS").split()[-5:] == ["28.4", "14.0", "<=", "28.4", "met"]
    assert row(result.stdout, "register arrival range at FF").split()[-5:] == ["18.9", "6.0", "<=", "18.9", "met"]
    assert "mean clk insertion at SS: 312.0 ps, release 1.3 314.3 ps" in result.stdout


# ----------------------------------------------------------------------------
# 1.475 GHz grade
# ----------------------------------------------------------------------------

def test_1475_grade_keeps_its_rows(tmp_path):
    inputs = good_inputs(tmp_path)
    del inputs["--flow-signoff"]
    inputs["--report"].write_text(json.dumps({"figures": SLACK}))
    result = run(inputs, grade="1475")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert lines[0].split()[1:5] == ["release", "1.2", "release", "1.6"]
    figures = [line[:36].strip() for line in lines[2:10]]
    assert figures == ["setup at SS, both modes (ps)", "hold at FF, both modes (ps)", "delay cells",
                       "mean clk insertion at SS (ps)", "register arrival range at SS (ps)",
                       "register arrival range at FF (ps)", "idle block power (mW)", "sustained block power (mW)"]
    assert row(result.stdout, "mean clk insertion").endswith("MISSED")
    assert "bus entry" not in result.stdout and "IR drop" not in result.stdout


def test_1475_grade_takes_no_flow_signoff(tmp_path):
    result = run(good_inputs(tmp_path), grade="1475")
    assert result.returncode == 2
    assert "no flow timing target" in result.stderr
