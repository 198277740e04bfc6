# ----------------------------------------------------------------------------
# test_compare_lef.py    Abstract comparison on small made-up LEFs
# ----------------------------------------------------------------------------

import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "compare_lef.py"

SIZE = "20.16 BY 10.8"
OBSTRUCTION = "RECT 0 0 20.16 10.8 ;"

PINS = [
    ("clk", "INPUT", "CLOCK", "M4", "0 2.016 0.084 2.04"),
    ("data_in", "INPUT", "SIGNAL", "M4", "0 4.032 0.084 4.056"),
    ("data_out", "OUTPUT", "SIGNAL", "M5", "20.076 6.048 20.16 6.072"),
    ("VDD", "INOUT", "POWER", "M8", "0.5 1 19.66 2"),
    ("VSS", "INOUT", "GROUND", "M8", "0.5 4 19.66 5"),
]

# The same pins on a larger outline, each moved along its own side
MOVED_SIZE = "24.192 BY 12.96"
MOVED = [
    ("clk", "INPUT", "CLOCK", "M4", "0 2.4 0.084 2.424"),
    ("data_in", "INPUT", "SIGNAL", "M4", "0 4.8 0.084 4.824"),
    ("data_out", "OUTPUT", "SIGNAL", "M5", "24.108 7.2 24.192 7.224"),
    ("VDD", "INOUT", "POWER", "M8", "0.5 1.2 23.69 2.2"),
    ("VSS", "INOUT", "GROUND", "M8", "0.5 4.8 23.69 5.8"),
]


# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------

def write_lef(path, pins=PINS, size=SIZE, obstruction=OBSTRUCTION):
    lines = ["VERSION 5.8 ;", "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO block", "  FOREIGN block 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {size} ;"]
    for name, direction, use, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {rect} ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     {obstruction}", "  END", "END block", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")
    return path


def changed(name, layer=None, rect=None, pins=PINS):
    return [(pin, direction, use, layer or old_layer, rect or old_rect) if pin == name else
            (pin, direction, use, old_layer, old_rect)
            for pin, direction, use, old_layer, old_rect in pins]


def run(tmp_path, reference, candidate, *options):
    report = tmp_path / "compare_lef.rpt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", str(reference),
                             "--candidate", str(candidate), "--output", str(report), *options],
                            capture_output=True, text=True)
    assert report.read_text() == result.stdout
    return result.returncode, result.stdout


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_identical_abstracts_pass(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    status, output = run(tmp_path, reference, reference)
    assert status == 0, output
    assert "PASS abstracts: MACRO block fits the same slot, 5 pins compared" in output


def test_obstruction_shapes_pass(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", obstruction="RECT 1 1 19.16 9.8 ;")
    status, output = run(tmp_path, reference, candidate)
    assert status == 0, output


def test_moved_pin_fails(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", changed("data_in", rect="0 4.104 0.084 4.128"))
    status, output = run(tmp_path, reference, candidate)
    assert status == 1, output
    assert ("pin data_in: shape M4 0 4.032 0.084 4.056 in reference, "
            "M4 0 4.104 0.084 4.128 in candidate") in output


def test_changed_size_fails(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", size="20.16 BY 11.016")
    status, output = run(tmp_path, reference, candidate)
    assert status == 1, output
    assert "SIZE: 20.16 BY 10.8 in reference, 20.16 BY 11.016 in candidate" in output


def test_missing_pin_fails(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", [pin for pin in PINS if pin[0] != "VSS"])
    status, output = run(tmp_path, reference, candidate)
    assert status == 1, output
    assert "pin VSS: missing in candidate" in output
    assert "supply pins: VDD POWER, VSS GROUND in reference, VDD POWER in candidate" in output


def test_swapped_pin_order_fails(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", [PINS[1], PINS[0]] + PINS[2:])
    status, output = run(tmp_path, reference, candidate)
    assert status == 1, output
    assert "pin order, shared pin 1: clk in reference, data_in in candidate" in output
    assert "FAIL abstracts: 2 differences" in output


def test_changed_layer_fails(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", changed("data_out", layer="M6"))
    status, output = run(tmp_path, reference, candidate)
    assert status == 1, output
    assert "pin data_out: shape M5 20.076 6.048 20.16 6.072 in reference, M6" in output


def test_unreadable_line_cannot_run(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", changed("clk", rect="0 2.016 0.084"))
    status, output = run(tmp_path, reference, candidate)
    assert status == 2, output
    assert "FAIL cannot compare abstracts" in output
    assert "cannot read 'RECT 0 2.016 0.084 ;'" in output


def test_missing_file_cannot_run(tmp_path):
    reference = write_lef(tmp_path / "reference.lef")
    status, output = run(tmp_path, reference, tmp_path / "absent.lef")
    assert status == 2, output
    assert "FAIL cannot compare abstracts" in output


# ----------------------------------------------------------------------------
# Tests with positions free
# ----------------------------------------------------------------------------

def run_free(tmp_path, pins):
    reference = write_lef(tmp_path / "reference.lef")
    candidate = write_lef(tmp_path / "candidate.lef", pins, size=MOVED_SIZE)
    return run(tmp_path, reference, candidate, "--positions", "free")


def test_free_moved_pins_in_order_pass(tmp_path):
    status, output = run_free(tmp_path, MOVED)
    assert status == 0, output
    assert f"{SIZE:>20} {MOVED_SIZE:>20}" in output
    assert "not compared   SIZE (both listed), pin positions" in output
    assert "PASS abstracts: MACRO block keeps the side, layer, size and order of every pin, 5 pins" in output

    exact_status, exact_output = run(tmp_path, tmp_path / "reference.lef", tmp_path / "candidate.lef")
    assert exact_status == 1, exact_output


def test_free_pin_on_another_side_fails(tmp_path):
    status, output = run_free(tmp_path, changed("data_in", rect="4 0 4.084 0.024", pins=MOVED))
    assert status == 1, output
    assert "pin data_in side: west in reference, south in candidate" in output
    assert "FAIL abstracts: 1 difference in MACRO block with positions free" in output


def test_free_swapped_pins_fail(tmp_path):
    swapped = changed("clk", rect="0 4.8 0.084 4.824", pins=MOVED)
    swapped = changed("data_in", rect="0 2.4 0.084 2.424", pins=swapped)
    status, output = run_free(tmp_path, swapped)
    assert status == 1, output
    assert "pin order on the west side, pin 1: clk in reference, data_in in candidate" in output
    assert "pin order on the west side, pin 2: data_in in reference, clk in candidate" in output
    assert "FAIL abstracts: 2 differences" in output


def test_free_changed_layer_fails(tmp_path):
    status, output = run_free(tmp_path, changed("data_out", layer="M6", pins=MOVED))
    assert status == 1, output
    assert "pin data_out layer: M5 in reference, M6 in candidate" in output
    assert "FAIL abstracts: 1 difference" in output


def test_free_changed_shape_size_fails(tmp_path):
    status, output = run_free(tmp_path, changed("data_in", rect="0 4.8 0.1 4.824", pins=MOVED))
    assert status == 1, output
    assert "pin data_in shape size: M4 0.084 x 0.024 in reference, M4 0.1 x 0.024 in candidate" in output


def test_free_pin_off_the_edges_fails(tmp_path):
    status, output = run_free(tmp_path, changed("clk", rect="1 2.4 1.084 2.424", pins=MOVED))
    assert status == 1, output
    assert "pin clk: on no edge in candidate" in output
    assert "pin clk side: west in reference, none in candidate" in output
