# ----------------------------------------------------------------------------
# test_area_budget.py    Area budget on a small made-up layout
# ----------------------------------------------------------------------------

import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "area_budget.py"


def macro(name, width, pins):
    lines = [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    lines.append(f"END {name}")
    return "\n".join(lines) + "\n"


CELLS = {
    "INVx1_ASAP7_75t_R": (0.162, [("A", "INPUT"), ("Y", "OUTPUT")]),
    "HB1xp67_ASAP7_75t_R": (0.216, [("A", "INPUT"), ("Y", "OUTPUT")]),
    "SDFHx1_ASAP7_75t_R": (1.35, [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"),
                                  ("SI", "INPUT"), ("QN", "OUTPUT")]),
    "TAPCELL_ASAP7_75t_L": (0.108, []),
    "FILLER_ASAP7_75t_R": (0.054, []),
}

NETLIST = """\
module top (clk, d_in, scan_en, scan_in, scan_out);
 input clk;
 input d_in;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q1;
 wire q1_held;
 wire q1_inverted;

 SDFHx1_ASAP7_75t_R \\u_core.first$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .QN(q1),
    .SE(scan_en),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_R hold1 (.A(q1),
    .Y(q1_held));
 INVx1_ASAP7_75t_R \\u_core._1_  (.A(q1),
    .Y(q1_inverted));
 SDFHx1_ASAP7_75t_R \\u_core.second$_DFF_P_  (.CLK(clk),
    .D(q1_inverted),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(q1_held));
endmodule
"""

COMPONENTS = [
    ("u_core.first$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0),
    ("hold1", "HB1xp67_ASAP7_75t_R", 1400),
    ("u_core._1_", "INVx1_ASAP7_75t_R", 1700),
    ("u_core.second$_DFF_P_", "SDFHx1_ASAP7_75t_R", 2000),
    ("TAP_1", "TAPCELL_ASAP7_75t_L", 3400),
    ("FILLER_1", "FILLER_ASAP7_75t_R", 3600),
]


def write_case(folder, netlist=NETLIST, components=COMPONENTS):
    lef = folder / "cells.lef"
    lef.write_text("".join(macro(name, width, pins) for name, (width, pins) in CELLS.items()))
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} 0 ) N ;" for name, master, x in components]
    lines += ["END COMPONENTS", "END DESIGN"]
    layout = folder / "top.def"
    layout.write_text("\n".join(lines) + "\n")
    verilog = folder / "top.v"
    verilog.write_text(netlist)
    settings = folder / "settings.tcl"
    settings.write_text("set spare_units {}\nset spare_unit_gates *.u_unit_gate.u_icg\n")
    return [str(layout), str(verilog), "--lef", str(lef), "--settings", str(settings),
            "--output", str(folder / "budget.rpt")]


def run(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT)] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_budget_adds_up(tmp_path):
    status, output = run(write_case(tmp_path))
    assert status == 0, output
    report = (tmp_path / "budget.rpt").read_text()
    assert "placed standard cells                        4" in report
    assert "standard-cell area                         0.8 um2" in report
    assert "total with taps                            5         0.9" in report
    assert "scan shift                         1       0" in report


def test_master_without_size_fails(tmp_path):
    arguments = write_case(tmp_path)
    lef = tmp_path / "cells.lef"
    lef.write_text(lef.read_text().replace("  SIZE 0.162 BY 0.27 ;\n", ""))
    status, output = run(arguments)
    assert status == 1, output
    assert "no LEF size for INVx1_ASAP7_75t_R" in output


def test_instance_of_no_kind_fails(tmp_path):
    netlist = NETLIST.replace("\\u_core._1_ ", "mystery_7")
    components = [(name.replace("u_core._1_", "mystery_7"), master, x) for name, master, x in COMPONENTS]
    status, output = run(write_case(tmp_path, netlist=netlist, components=components))
    assert status == 1, output
    assert "1 instances of no kind, first mystery_7" in output


def test_layout_and_netlist_must_agree(tmp_path):
    components = [entry for entry in COMPONENTS if entry[0] != "hold1"]
    status, output = run(write_case(tmp_path, components=components))
    assert status == 1, output
    assert "layout and netlist differ" in output


def test_missing_netlist_cannot_run(tmp_path):
    arguments = write_case(tmp_path)
    (tmp_path / "top.v").unlink()
    status, output = run(arguments)
    assert status == 2, output
    assert "not found" in output
