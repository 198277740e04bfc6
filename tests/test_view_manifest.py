# ----------------------------------------------------------------------------
# test_view_manifest.py    Views manifest and GDS view on made-up files
# ----------------------------------------------------------------------------

import subprocess
import sys

import pytest

from conftest import ROOT
from scripts import gds_view

MANIFEST = ROOT / "scripts" / "view_manifest.py"
GDS_VIEW = ROOT / "scripts" / "gds_view.py"


# ----------------------------------------------------------------------------
# Made-up views
# ----------------------------------------------------------------------------

def record(kind, payload=b""):
    return (4 + len(payload)).to_bytes(2, "big") + kind.to_bytes(2, "big") + payload


def dates(year):
    fields = (year, 12, 25, 21, 2, 57) * 2
    return b"".join(field.to_bytes(2, "big") for field in fields)


def stream(year):
    return (record(0x0002, (600).to_bytes(2, "big"))
            + record(0x0102, dates(year))
            + record(0x0206, b"LIB\x00")
            + record(0x0502, dates(year))
            + record(0x0606, b"TOP\x00")
            + record(0x0700)
            + record(0x0400))


@pytest.fixture
def build(tmp_path):
    views = tmp_path / "views"
    (views / "power").mkdir(parents=True)
    (views / "work").mkdir()
    (views / "block.lef").write_text("MACRO block\nEND block\n")
    (views / "block_func.sdc").write_text("create_clock -period 678 [get_ports clk]\n")
    (views / "power" / "idle.rpt").write_text("total_mw 3.5\n")
    (views / "work" / "session.log").write_text("not a view\n")
    final_def = tmp_path / "final.def"
    final_def.write_text("DESIGN block ;\n")
    return tmp_path


def run(build, command, *options):
    arguments = [sys.executable, str(MANIFEST), command, "--views", str(build / "views"),
                 "--final-def", str(build / "final.def"), "--manifest", str(build / "views.manifest")]
    if command == "write":
        arguments += ["--layout", "1475", "--commit", "0123abc", "--run", "run 1"]
    return subprocess.run(arguments + list(options), capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def test_written_manifest_matches(build):
    assert run(build, "write").returncode == 0
    text = (build / "views.manifest").read_text()
    assert "session.log" not in text
    assert "power/idle.rpt" in text
    result = run(build, "check")
    assert result.returncode == 0, result.stdout
    assert "PASS views manifest 1475" in result.stdout


def test_changed_view_fails(build):
    run(build, "write")
    (build / "views" / "block_func.sdc").write_text("create_clock -period 625 [get_ports clk]\n")
    result = run(build, "check")
    assert result.returncode == 1
    assert "changed    block_func.sdc" in result.stdout


def test_missing_and_unlisted_views_fail(build):
    run(build, "write")
    (build / "views" / "power" / "idle.rpt").unlink()
    (build / "views" / "block_SS.lib").write_text("library (block_SS) { }\n")
    result = run(build, "check")
    assert result.returncode == 1
    assert "missing    power/idle.rpt" in result.stdout
    assert "unlisted   block_SS.lib" in result.stdout


def test_other_layout_fails(build):
    run(build, "write")
    (build / "final.def").write_text("DESIGN other ;\n")
    result = run(build, "check")
    assert result.returncode == 1
    assert "final DEF" in result.stdout


def test_machine_path_fails(build):
    (build / "views" / "block.lef").write_text(f"# written in {build}/flow\nMACRO block\nEND block\n")
    assert run(build, "write", "--forbid", str(build)).returncode == 1
    (build / "views" / "block.lef").write_text("MACRO block\nEND block\n")
    run(build, "write", "--forbid", str(build))
    (build / "views" / "block.lef").write_text(f"# {build}\n")
    result = run(build, "check", "--forbid", str(build))
    assert result.returncode == 1
    assert "machine    block.lef" in result.stdout


def test_unreadable_manifest_fails(build):
    run(build, "write")
    manifest = build / "views.manifest"
    manifest.write_text(manifest.read_text() + "block.gds 12 not-a-digest\n")
    assert run(build, "check").returncode == 1
    manifest.write_text("")
    assert run(build, "check").returncode == 1
    manifest.unlink()
    assert run(build, "check").returncode == 1


# ----------------------------------------------------------------------------
# GDS view
# ----------------------------------------------------------------------------

def test_gds_dates_cleared(tmp_path):
    first, second = tmp_path / "first.gds", tmp_path / "second.gds"
    first.write_bytes(stream(2026))
    second.write_bytes(stream(2027))
    outputs = []
    for source in (first, second):
        output = source.with_suffix(".view.gds")
        result = subprocess.run([sys.executable, str(GDS_VIEW), "--input", str(source), "--output", str(output)],
                                capture_output=True, text=True)
        assert result.returncode == 0, result.stderr
        outputs.append(output.read_bytes())
    assert outputs[0] == outputs[1]
    assert outputs[0] == stream(2026).replace(dates(2026), bytes(24))


def test_cut_stream_fails():
    data = stream(2026)
    with pytest.raises(gds_view.StreamError):
        gds_view.clear_dates(data[:-4])
    with pytest.raises(gds_view.StreamError):
        gds_view.clear_dates(data[:-2])
    with pytest.raises(gds_view.StreamError):
        gds_view.clear_dates(data + b"\x00\x04")


def test_delivered_views_without_final_def(build):
    run(build, "write")
    arguments = [sys.executable, str(MANIFEST), "check", "--views", str(build / "views"),
                 "--manifest", str(build / "views.manifest")]
    result = subprocess.run(arguments, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "final DEF not compared" in result.stdout
    (build / "views" / "block.lef").write_text("MACRO other\nEND other\n")
    assert subprocess.run(arguments, capture_output=True, text=True).returncode == 1
