# ----------------------------------------------------------------------------
# test_cases.py    Committed testbench vectors match their generator
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SIZE_LIMIT = 15 * 2**20


def test_vectors_regenerate_exactly(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert committed, "tests/cases holds no vectors"
    assert generated == committed
    for name in committed:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_vectors_stay_small():
    total = sum(path.stat().st_size for path in CASES.glob("*.hex"))
    assert 0 < total < SIZE_LIMIT
