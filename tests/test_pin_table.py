# ----------------------------------------------------------------------------
# test_pin_table.py    Pin mapping onto a new outline, small made-up views
# ----------------------------------------------------------------------------

import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "pin_table.py"

# Reference outline of 24.192 x 12.96 um around a core inset by 2.16 um
REFERENCE_SIZE = "24.192 BY 12.96"
REFERENCE_PINS = [
    ("pix_tdata[0]", "INPUT", "SIGNAL", "M4", "0 8.16 0.084 8.184"),
    ("pix_tdata[1]", "INPUT", "SIGNAL", "M4", "0 9.12 0.084 9.144"),
    ("wbk_in_data[0]", "INPUT", "SIGNAL", "M6", "0 6.4 0.4 6.432"),
    ("wbk_in_valid", "INPUT", "SIGNAL", "M6", "0 8.96 0.4 8.992"),
    ("wbk_out_data[0]", "OUTPUT", "SIGNAL", "M6", "23.792 6.4 24.192 6.432"),
    ("wbk_out_valid", "OUTPUT", "SIGNAL", "M6", "23.792 8.96 24.192 8.992"),
    ("ten_tdata[0]", "OUTPUT", "SIGNAL", "M5", "14.4 12.876 14.424 12.96"),
    ("desc_valid", "INPUT", "SIGNAL", "M5", "4.8 0 4.824 0.084"),
    ("clk", "INPUT", "CLOCK", "M5", "9.6 0 9.624 0.084"),
    ("VDD", "INOUT", "POWER", "M8", "2.16 1 22.032 2.6"),
    ("VSS", "INOUT", "GROUND", "M8", "2.16 4 22.032 5.6"),
]

TECHNOLOGY = """\
LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6
"""

# Track offsets and pitches in nm, as the ASAP7 track set-up makes them
TRACKS = [("X", 12, 48, "M5"), ("Y", 12, 48, "M4"), ("Y", 16, 64, "M6")]

MACRO_LEF = """\
VERSION 5.8 ;
MACRO ram
  CLASS BLOCK ;
  SIZE 4.8 BY 3 ;
END ram
END LIBRARY
"""

# South pins for the macro tests: clk in front of the RAM, desc_valid to its
# right in the reference
ANCHORED_PINS = [pin if pin[0] != "desc_valid" else ("desc_valid", "INPUT", "SIGNAL", "M5", "14.4 0 14.424 0.084")
                 for pin in REFERENCE_PINS]


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def write_lef(path, pins=REFERENCE_PINS, size=REFERENCE_SIZE):
    lines = ["VERSION 5.8 ;", "MACRO block", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size} ;"]
    for name, direction, use, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {rect} ;", "    END", f"  END {name}"]
    lines += ["END block", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")
    return path


def write_def(path, width, height, tracks=TRACKS, straps=(2817, 5517), extra="", components=()):
    """DEF in nm of a die with a core inset by 2.16 um and M6 straps at the given y."""
    margin = 2160
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range((height - 2 * margin) // 270):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {margin} {margin + 270 * row} N "
                     f"DO {(width - 2 * margin) // 54} BY 1 STEP 54 0 ;")
    for axis, offset, pitch, layer in tracks:
        span = width if axis == "X" else height
        lines.append(f"TRACKS {axis} {offset} DO {(span - offset) // pitch + 1} STEP {pitch} LAYER {layer} ;")
    if components:
        lines.append(f"COMPONENTS {len(components)} ;")
        lines += [f"    - {component} ;" for component in components]
        lines.append("END COMPONENTS")
    lines.append("SPECIALNETS 2 ;")
    for net, y in zip(("VDD", "VSS"), straps):
        lines += [f"    - {net} ( * {net} ) + USE POWER",
                  f"      + ROUTED M6 288 + SHAPE STRIPE ( 3000 {y} ) ( {width - 3000} * )",
                  f"      NEW M6 0 + SHAPE STRIPE ( 3000 {y} ) via6_7_544_288_4_7_78_78 {extra};"]
    lines += ["END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(tmp_path, lef, layout, extra=()):
    technology = tmp_path / "tech.lef"
    technology.write_text(TECHNOLOGY)
    table = tmp_path / "pins.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--lef", str(lef), "--def", str(layout),
                             "--tech-lef", str(technology), "--output", str(table), *extra],
                            capture_output=True, text=True)
    rows = {}
    if result.returncode == 0:
        for line in table.read_text().splitlines():
            if not line.startswith("#"):
                name, layer, *values = line.split()
                rows[name] = (layer, *(round(float(value) * 1000) for value in values))
    return result.returncode, result.stdout + result.stderr, rows


def on_track(value, offset, pitch):
    return (value - offset) % pitch == 0


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_same_outline_keeps_positions(tmp_path):
    lef = write_lef(tmp_path / "reference.lef")
    status, output, rows = run(tmp_path, lef, write_def(tmp_path / "same.def", 24192, 12960))
    assert status == 0, output
    for name, _, _, layer, rect in REFERENCE_PINS[:9]:
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in rect.split())
        assert rows[name] == (layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0), name


def test_smaller_outline_keeps_sides_order_and_tracks(tmp_path):
    lef = write_lef(tmp_path / "reference.lef")
    width, height = 20520, 10800
    status, output, rows = run(tmp_path, lef, write_def(tmp_path / "small.def", width, height))
    assert status == 0, output
    assert "pin_table: 9 pins written" in output

    # West edge, against the die as before and in the reference order
    west = ["wbk_in_data[0]", "pix_tdata[0]", "wbk_in_valid", "pix_tdata[1]"]
    assert [rows[name][2] for name in west] == sorted(rows[name][2] for name in west)
    assert all(rows[name][1] == rows[name][3] / 2 for name in west)
    assert all(on_track(rows[name][2], 12, 48) for name in west if rows[name][0] == "M4")

    # Bus bits straight across, on M6 tracks clear of the straps
    for bit in ("data[0]", "valid"):
        entry, exit = rows[f"wbk_in_{bit}"], rows[f"wbk_out_{bit}"]
        assert entry[2] == exit[2] and on_track(entry[2], 16, 64)
        assert exit[1] == width - 200
        assert all(abs(entry[2] - strap) >= 144 + 48 for strap in (2817, 5517))

    # North and south edges
    assert rows["ten_tdata[0]"][2] == height - 42 and on_track(rows["ten_tdata[0]"][1], 12, 48)
    assert rows["desc_valid"][1] < rows["clk"][1]
    assert rows["desc_valid"][2] == rows["clk"][2] == 42


def test_too_few_tracks_fail(tmp_path):
    lef = write_lef(tmp_path / "reference.lef")
    sparse = TRACKS[:2] + [("Y", 16, 9000, "M6")]
    status, output, _ = run(tmp_path, lef, write_def(tmp_path / "sparse.def", 20520, 10800, tracks=sparse))
    assert status == 2, output
    assert "too few free M6 tracks on the west edge" in output


def test_pin_off_the_edges_fails(tmp_path):
    pins = [pin if pin[0] != "clk" else ("clk", "INPUT", "CLOCK", "M5", "9.6 1 9.624 1.084")
            for pin in REFERENCE_PINS]
    lef = write_lef(tmp_path / "reference.lef", pins)
    status, output, _ = run(tmp_path, lef, write_def(tmp_path / "small.def", 20520, 10800))
    assert status == 2, output
    assert "pin clk lies on no edge of the abstract" in output


def test_unread_special_wiring_fails(tmp_path):
    lef = write_lef(tmp_path / "reference.lef")
    layout = write_def(tmp_path / "small.def", 20520, 10800, extra="+ FIXEDBUMP ")
    status, output, _ = run(tmp_path, lef, layout)
    assert status == 2, output
    assert "cannot read special net VDD at '+ FIXEDBUMP'" in output


def test_unread_tracks_fail(tmp_path):
    lef = write_lef(tmp_path / "reference.lef")
    layout = write_def(tmp_path / "small.def", 20520, 10800)
    layout.write_text(layout.read_text().replace("STEP 64 LAYER M6", "LAYER M6"))
    status, output, _ = run(tmp_path, lef, layout)
    assert status == 2, output
    assert "cannot read the DEF statement 'TRACKS Y 16" in output


# ----------------------------------------------------------------------------
# Macros against the south edge
# ----------------------------------------------------------------------------

# The RAM spans 7.0 to 13.8 um with its 1 um halo in the reference and moves
# right to 9.0 to 15.8 um on the smaller outline, whose core ends at 18.36 um.
REFERENCE_RAM = "u_ram ram + FIXED ( 8000 2160 ) N + HALO 1000 1000 1000 1000"
SMALL_RAM = "u_ram ram + FIXED ( 10000 2160 ) FN + HALO 1000 1000 1000 1000"


def anchored(tmp_path, small_ram=SMALL_RAM, anchors=True):
    lef = write_lef(tmp_path / "reference.lef", ANCHORED_PINS)
    reference = write_def(tmp_path / "reference.def", 24192, 12960, components=[REFERENCE_RAM])
    small = write_def(tmp_path / "small.def", 20520, 10800, components=[small_ram])
    macro_lef = tmp_path / "ram.lef"
    macro_lef.write_text(MACRO_LEF)
    extra = ["--reference-def", str(reference), "--macro-lef", str(macro_lef)] if anchors else []
    return run(tmp_path, lef, small, extra)


def test_pins_keep_their_place_beside_a_macro(tmp_path):
    status, output, rows = anchored(tmp_path)
    assert status == 0, output
    assert "macros fixing the mapping: west 0, east 0, south 1, north 0" in output
    assert 9000 <= rows["clk"][1] <= 15800 and on_track(rows["clk"][1], 12, 48)
    assert 15800 < rows["desc_valid"][1] < 18360 and on_track(rows["desc_valid"][1], 12, 48)

    # Scaled from core to core, desc_valid would land in front of the RAM
    status, output, rows = anchored(tmp_path, anchors=False)
    assert status == 0, output
    assert 9000 <= rows["desc_valid"][1] <= 15800


def test_reference_onto_itself_keeps_positions(tmp_path):
    lef = write_lef(tmp_path / "reference.lef", ANCHORED_PINS)
    reference = write_def(tmp_path / "reference.def", 24192, 12960, components=[REFERENCE_RAM])
    macro_lef = tmp_path / "ram.lef"
    macro_lef.write_text(MACRO_LEF)
    status, output, rows = run(tmp_path, lef, reference,
                               ["--reference-def", str(reference), "--macro-lef", str(macro_lef)])
    assert status == 0, output
    for name, _, _, layer, rect in ANCHORED_PINS[:9]:
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in rect.split())
        assert rows[name] == (layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0), name


def test_macro_missing_from_the_new_layout_fails(tmp_path):
    status, output, _ = anchored(tmp_path, small_ram=SMALL_RAM.replace("u_ram", "u_ram_0"))
    assert status == 2, output
    assert "macro u_ram stands against the south edge in the reference DEF but not in the new DEF" in output


def test_macro_without_a_size_fails(tmp_path):
    status, output, _ = anchored(tmp_path, small_ram=SMALL_RAM.replace(" ram ", " rom "))
    assert status == 2, output
    assert "u_ram of the new DEF has a halo, but no macro LEF gives the size of rom" in output


# ----------------------------------------------------------------------------
# Named anchors
# ----------------------------------------------------------------------------

# The new outline holds two RAMs against the south edge, of which the second
# takes the place of the reference RAM.
SECOND_RAM = "u_ram_b ram + FIXED ( 10000 2160 ) FN + HALO 1000 1000 1000 1000"
FIRST_RAM = "u_ram_a ram + FIXED ( 3500 2160 ) N + HALO 1000 1000 1000 1000"


def named(tmp_path, pairs):
    lef = write_lef(tmp_path / "reference.lef", ANCHORED_PINS)
    reference = write_def(tmp_path / "reference.def", 24192, 12960, components=[REFERENCE_RAM])
    small = write_def(tmp_path / "small.def", 20520, 10800, components=[FIRST_RAM, SECOND_RAM])
    macro_lef = tmp_path / "ram.lef"
    macro_lef.write_text(MACRO_LEF)
    extra = ["--reference-def", str(reference), "--macro-lef", str(macro_lef)]
    for old, new in pairs:
        extra += ["--anchor", old, new]
    return run(tmp_path, lef, small, extra)


def test_named_anchor_takes_the_place_of_a_reference_macro(tmp_path):
    status, output, rows = named(tmp_path, [("u_ram", "u_ram_b")])
    assert status == 0, output
    assert "macros fixing the mapping: west 0, east 0, south 1, north 0" in output
    assert 9000 <= rows["clk"][1] <= 15800
    assert 15800 < rows["desc_valid"][1] < 18360


def test_unnamed_macros_without_anchors_fail(tmp_path):
    status, output, _ = named(tmp_path, [])
    assert status == 2, output
    assert "macro u_ram stands against the south edge in the reference DEF but not in the new DEF" in output


def test_anchor_naming_no_macro_fails(tmp_path):
    status, output, _ = named(tmp_path, [("u_ram", "u_ram_c")])
    assert status == 2, output
    assert "anchor u_ram_c is no macro of the new DEF" in output
