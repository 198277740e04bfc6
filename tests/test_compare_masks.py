# ----------------------------------------------------------------------------
# test_compare_masks.py    Mask comparison on small made-up layouts
# ----------------------------------------------------------------------------

import subprocess
import sys

import klayout.db as db
import pytest

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "compare_masks.py"

TECH_LEF = """\
LAYER Active
  TYPE MASTERSLICE ;
END Active
LAYER V0
  TYPE CUT ;
END V0
LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END VIA12
"""

TECH_LYT = """\
<?xml version="1.0" encoding="utf-8"?>
<technology>
 <name>test</name>
 <reader-options>
  <lefdef>
   <layer-map>layer_map('M1 : 19/0';'M1.PIN : 19/251';'M2 : 20/0';'V0 : 18/0';'V1 : 21/0';'BOUNDARY : 100/0')</layer-map>
   <lef-files>lef/tech.lef</lef-files>
  </lefdef>
 </reader-options>
</technology>
"""

ACTIVE = (1, 0)
CONTACT = (18, 0)
METAL1 = (19, 0)
METAL1_PIN = (19, 251)
METAL2 = (20, 0)
VIA1 = (21, 0)


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def write_layout(path, cell_x=0, wire_end=4000, extra_via=False, cell_layer=ACTIVE, pin_text="A"):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = layout.create_cell("inverter")

    def layer(key):
        return layout.layer(*key)

    cell.shapes(layer(cell_layer)).insert(db.Box(0, 0, 500, 1000))
    cell.shapes(layer(CONTACT)).insert(db.Box(100, 100, 200, 200))
    cell.shapes(layer(METAL1)).insert(db.Box(50, 50, 250, 900))
    cell.shapes(layer(METAL1_PIN)).insert(db.Text(pin_text, db.Trans(150, 500)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cell_x, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(3000, 0)))
    top.shapes(layer(METAL2)).insert(db.Box(100, 400, wire_end, 500))
    top.shapes(layer(VIA1)).insert(db.Box(120, 420, 180, 480))
    if extra_via:
        top.shapes(layer(VIA1)).insert(db.Box(3120, 420, 3180, 480))
    layout.write(str(path))
    return path


@pytest.fixture
def tech(tmp_path):
    (tmp_path / "lef").mkdir()
    (tmp_path / "lef" / "tech.lef").write_text(TECH_LEF)
    path = tmp_path / "klayout.lyt"
    path.write_text(TECH_LYT)
    return path


def run(tech, base, eco):
    result = subprocess.run([sys.executable, str(SCRIPT), "--tech", str(tech), "--base", str(base),
                             "--eco", str(eco), "--threads", "1"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_metal_change_passes(tech, tmp_path):
    base = write_layout(tmp_path / "base.gds")
    eco = write_layout(tmp_path / "eco.gds", wire_end=3200, extra_via=True)
    status, output = run(tech, base, eco)
    assert status == 0, output
    assert "PASS masks" in output
    assert "20/0 21/0" in output


def test_identical_layouts_pass(tech, tmp_path):
    base = write_layout(tmp_path / "base.gds")
    status, output = run(tech, base, base)
    assert status == 0, output
    assert "0 differ" in output


def test_moved_cell_fails(tech, tmp_path):
    base = write_layout(tmp_path / "base.gds")
    eco = write_layout(tmp_path / "eco.gds", cell_x=54)
    status, output = run(tech, base, eco)
    assert status == 1, output
    assert "base layer 1/0" in output
    assert "base layer 18/0 (V0)" in output


def test_changed_master_fails(tech, tmp_path):
    base = write_layout(tmp_path / "base.gds")
    eco = write_layout(tmp_path / "eco.gds", cell_layer=(2, 0))
    status, output = run(tech, base, eco)
    assert status == 1, output
    assert "base layer 1/0" in output and "base layer 2/0" in output


def test_metal_text_change_passes(tech, tmp_path):
    base = write_layout(tmp_path / "base.gds")
    eco = write_layout(tmp_path / "eco.gds", pin_text="B")
    status, output = run(tech, base, eco)
    assert status == 0, output
    assert "19/251" in output.splitlines()[-1]


def test_missing_lef_cannot_run(tech, tmp_path):
    (tmp_path / "lef" / "tech.lef").unlink()
    base = write_layout(tmp_path / "base.gds")
    status, output = run(tech, base, base)
    assert status == 2, output
    assert "cannot compare masks" in output


def test_missing_layout_cannot_run(tech, tmp_path):
    base = write_layout(tmp_path / "base.gds")
    status, output = run(tech, base, tmp_path / "absent.gds")
    assert status == 2, output
