# ----------------------------------------------------------------------------
# test_flow_signoff.py    Flow against sign-off split on made-up runs
# ----------------------------------------------------------------------------

import hashlib
import json
import subprocess
import sys

from conftest import ROOT
from scripts import flow_signoff

SCRIPT = ROOT / "scripts" / "flow_signoff.py"

# Worst slack in ps of each comparison: final stage, session on the flow's
# SPEF, session on sign-off's SPEF, sign-off's figure
FIGURES = {
    ("setup", "func", "SS"): (16.1, 16.10, 19.66, 19.613),
    ("hold", "func", "FF"): (8.3, 8.30, 5.43, 6.394),
    ("setup", "shift", "SS"): (4819.5, 4819.54, 4822.09, 4823.921),
    ("hold", "shift", "FF"): (8.3, 8.30, 5.43, 6.394),
}
ENDPOINT = "u_color_matrix.sums[55]$_DFF_P_/D"
REFERENCE = "u_bus_pipeline.stage1_data[153]$_DFF_P_/CLK"
OTHER_REFERENCE = "u_pixel_input.g_fifo[3].stored[54]$_DFF_P_/CLK"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def constraints(reference, scale):
    return "".join(
        f"set_input_delay {delay * scale:.4f} -clock [get_clocks {{clk}}] -{side} -add_delay "
        f"-reference_pin [get_pins {{{reference}}}] [get_ports {{pix_tlast}}]\n"
        f"set_input_delay 0.0000 -clock [get_clocks {{pclk}}] -{side} -add_delay "
        f"-reference_pin [get_pins {{u_apb_registers.mirror_gray[26]$_DFF_P_/CLK}}] [get_ports {{apb_psel}}]\n"
        f"set_output_delay {delay * scale:.4f} -clock [get_clocks {{clk}}] -{side} -add_delay "
        f"-reference_pin [get_pins {{{reference}}}] [get_ports {{pix_tready}}]\n"
        for side, delay in (("min", 0), ("max", 270)))


def timing_report(slack_ns):
    path = f"""Startpoint: u_color_matrix.partial_high[0][1][0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_color_matrix.sums[55]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk

                              0.0000    0.0000   clock clk (rise edge)
                    0.0059    0.0001    0.2148 v {ENDPOINT} (SDFHx3_ASAP7_75t_R)
                                        0.2148   data arrival time

                                     {{slack:7.4f}}   slack (MET)

"""
    return "[WARNING STA-1010] No common period was found between clocks clk and pclk.\n" + \
        path.format(slack=slack_ns + 0.3) + path.format(slack=slack_ns)


def make_runs(root):
    layout = root / "final.def"
    layout.write_text("DESIGN bufflehead_rsz ;\n")
    reports = {"func": root / "final_slack.rpt", "shift": root / "final_shift_slack.rpt"}
    for mode, path in reports.items():
        rows = ["check  mode   corner      worst        total  failing"]
        for (check, other_mode, corner), (flow, *_) in FIGURES.items():
            if other_mode == mode:
                rows.append(f"{check:<6} {mode:<6} {corner:<6} {flow:10.1f} {0.0:12.1f} {0:8d}")
        path.write_text("\n".join(rows) + "\n")

    signoff = root / "signoff"
    figures = {}
    for (check, mode, corner), (*_, figure) in FIGURES.items():
        figures[f"{check}_slack_{mode}_{corner}_ns"] = figure / 1000.0
        timing = signoff / "timing" / mode / corner
        timing.mkdir(parents=True)
        (timing / f"{check}.rpt").write_text(timing_report(figure / 1000.0))
        (timing / "effective.sdc").write_text(constraints(REFERENCE, 0.001))
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    (signoff / "report.json").write_text(json.dumps({"figures": figures, "inputs": {"final.def": digest}}))

    sessions = root / "sessions"
    sessions.mkdir()
    for (check, mode, corner), (_, own, other, _) in FIGURES.items():
        for source, slack in (("flow", own), ("signoff", other)):
            (sessions / f"{mode}_{corner}_{source}.txt").write_text(f"slack {slack:.2f}\nendpoint {ENDPOINT}\n")
            (sessions / f"{mode}_{corner}_{source}.sdc").write_text(constraints(OTHER_REFERENCE, 1))
    return reports, signoff, sessions


def run(root):
    reports, signoff, sessions = root / "final_slack.rpt", root / "signoff", root / "sessions"
    result = subprocess.run([sys.executable, str(SCRIPT), "--flow-slack", reports.name,
                             (root / "final_shift_slack.rpt").name, "--signoff", signoff.name,
                             "--sessions", sessions.name, "--layout", "final.def",
                             "--output", "flow_signoff.txt"],
                            cwd=root, capture_output=True, text=True)
    last = (root / "flow_signoff.txt").read_text().splitlines()[-1]
    return result, last


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_good_runs_pass(tmp_path):
    make_runs(tmp_path)
    result, last = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert last == "FLOW SIGNOFF PASS"
    assert result.stdout.splitlines()[-1] == last
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith(("setup ", "hold "))]
    assert rows[0] == ["setup", "func", "SS", "16.1", "19.6", "-3.5", "0.0", "-3.6", "0.0", "-3.5", "split"]
    assert rows[1][-1] == "near"
    assert REFERENCE in result.stdout and OTHER_REFERENCE in result.stdout and ENDPOINT in result.stdout


def test_missing_figure_cannot_run(tmp_path):
    _, signoff, _ = make_runs(tmp_path)
    report = json.loads((signoff / "report.json").read_text())
    del report["figures"]["hold_slack_func_FF_ns"]
    (signoff / "report.json").write_text(json.dumps(report))
    result, last = run(tmp_path)
    assert result.returncode == 2
    assert last.startswith("FLOW SIGNOFF FAIL: cannot run") and "hold_slack_func_FF_ns" in last


def test_unparsed_session_line_cannot_run(tmp_path):
    _, _, sessions = make_runs(tmp_path)
    with open(sessions / "shift_FF_signoff.txt", "a") as summary:
        summary.write("Error: flow_signoff.tcl, 8 STA-1640\n")
    result, last = run(tmp_path)
    assert result.returncode == 2
    assert last.startswith("FLOW SIGNOFF FAIL: cannot run") and "cannot read 'Error" in last


def test_unparsed_slack_row_cannot_run(tmp_path):
    reports, _, _ = make_runs(tmp_path)
    with open(reports["func"], "a") as report:
        report.write("hold   func   FF          NaN\n")
    result, last = run(tmp_path)
    assert result.returncode == 2
    assert "cannot read 'hold" in last


def test_untimed_flow_figure_cannot_run(tmp_path):
    reports, _, _ = make_runs(tmp_path)
    text = reports["shift"].read_text().replace("4819.5", "NaN")
    reports["shift"].write_text(text)
    result, last = run(tmp_path)
    assert result.returncode == 2
    assert "the figure is NaN" in last


def test_missing_report_section_cannot_run(tmp_path):
    _, signoff, _ = make_runs(tmp_path)
    (signoff / "timing" / "shift" / "SS" / "setup.rpt").write_text("No paths found.\n")
    result, last = run(tmp_path)
    assert result.returncode == 2
    assert "holds no path" in last


def test_missing_reference_cannot_run(tmp_path):
    _, _, sessions = make_runs(tmp_path)
    (sessions / "func_SS_flow.sdc").unlink()
    result, last = run(tmp_path)
    assert result.returncode == 2
    assert "func_SS_flow.sdc" in last


def test_other_layout_cannot_run(tmp_path):
    make_runs(tmp_path)
    (tmp_path / "final.def").write_text("DESIGN other ;\n")
    result, last = run(tmp_path)
    assert result.returncode == 2
    assert "signed off another final.def" in last


def test_unexplained_difference_fails():
    rows = [{"key": ("setup", "func", "SS"), "difference": -3.5, "parts": (0.0, -3.6, 0.1)},
            {"key": ("hold", "func", "FF"), "difference": 1.9, "parts": (0.0, 0.0, 0.0)},
            {"key": ("setup", "shift", "SS"), "difference": -4.4, "parts": (0.0, -2.6, -1.0)}]
    faults = flow_signoff.verdict(rows)
    assert [row["state"] for row in rows] == ["split", "near", "open"]
    assert faults == ["setup shift SS differs by -4.4 ps and its parts add up to -3.6 ps"]
