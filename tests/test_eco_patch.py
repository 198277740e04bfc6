# ----------------------------------------------------------------------------
# test_eco_patch.py    Unit tests of the functional patch script
# ----------------------------------------------------------------------------

import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import eco_patch  # noqa: E402

LIBRARY = """
library (small) {
  type (nibble) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from : 3 ;
    bit_to : 0 ;
  }
  cell (INV) {
    area : 1.0 ;
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "!A" ;
    }
  }
  cell (BUF) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "A" ;
    }
  }
  cell (NAND2) {
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "!(A * B)" ;
    }
  }
  cell (OR2) {
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "(A + B)" ;
    }
  }
  cell (TIELO) {
    pin (L) {
      direction : output ;
      function : "0" ;
    }
  }
  cell (DFF) {
    ff (IQN,IQNN) {
      clocked_on : "CLK" ;
      next_state : "!D" ;
    }
    pin (CLK) {
      direction : input ;
      clock : true ;
    }
    pin (D) {
      direction : input ;
    }
    pin (QN) {
      direction : output ;
      function : "IQN" ;
    }
  }
  cell (RAM) {
    pin (clk) {
      direction : input ;
      clock : true ;
    }
    bus (din) {
      bus_type : nibble ;
      direction : input ;
    }
    bus (dout) {
      bus_type : nibble ;
      direction : output ;
    }
  }
}
"""

HEADER = """
module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
"""

# r2 stores NAND(a, r1), y is r2's output
BASE = HEADER + """
  wire r1_qn, r2_qn, n1, n2, n3;
  DFF r1 (.CLK(clk), .D(a), .QN(r1_qn));
  INV i1 (.A(r1_qn), .Y(n1));
  NAND2 g1 (.A(a), .B(n1), .Y(n2));
  DFF r2 (.CLK(clk), .D(n2), .QN(r2_qn));
  INV i2 (.A(r2_qn), .Y(y));
endmodule
"""

# r2 stores NAND(a, r1) | b
NEW = HEADER + """
  wire r1_qn, r2_qn, n1, n2, n4;
  DFF r1 (.CLK(clk), .D(a), .QN(r1_qn));
  INV i1 (.A(r1_qn), .Y(n1));
  NAND2 g1 (.A(a), .B(n1), .Y(n2));
  OR2 g2 (.A(n2), .B(b), .Y(n4));
  DFF r2 (.CLK(clk), .D(n4), .QN(r2_qn));
  INV i2 (.A(r2_qn), .Y(y));
endmodule
"""

# The base after layout: hold buffers in front of r2, a port buffer on a,
# and a spare OR2 whose inputs sit on a tie net
ROUTED = HEADER + """
  wire r1_qn, r2_qn, n1, n2, n3, a_buf, hold1, hold2, low;
  BUF port_a (.A(a), .Y(a_buf));
  DFF r1 (.CLK(clk), .D(a_buf), .QN(r1_qn));
  INV i1 (.A(r1_qn), .Y(n1));
  NAND2 g1 (.A(a_buf), .B(n1), .Y(n2));
  BUF h1 (.A(n2), .Y(hold1));
  BUF h2 (.A(hold1), .Y(hold2));
  DFF r2 (.CLK(clk), .D(hold2), .QN(r2_qn));
  INV i2 (.A(r2_qn), .Y(y));
  TIELO spare_c00_tie_0 (.L(low));
  OR2 spare_c00_or2_0 (.A(low), .B(low));
endmodule
"""


@pytest.fixture(scope="module")
def masters(tmp_path_factory):
    path = tmp_path_factory.mktemp("library") / "small.lib"
    path.write_text(LIBRARY)
    return eco_patch.read_liberty([path])


def design(masters, tmp_path, text, label):
    path = tmp_path / f"{label}.v"
    path.write_text(text)
    return eco_patch.Design(eco_patch.read_verilog(path, masters, "top"), label)


def truth(tree, variables):
    function = eco_patch.compile_outputs([tree], variables)
    rows = []
    for values in itertools.product((0, 1), repeat=len(variables)):
        rows.append(function(1, *values)[0])
    return rows


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def test_function_precedence():
    tree = eco_patch.parse_function("A + B * !C ^ D")
    expected = [a | (b & ((1 - c) ^ d)) for a, b, c, d in itertools.product((0, 1), repeat=4)]
    assert truth(tree, ["A", "B", "C", "D"]) == expected


def test_function_implicit_and_postfix_not():
    tree = eco_patch.parse_function("A B' + C")
    expected = [(a & (1 - b)) | c for a, b, c in itertools.product((0, 1), repeat=3)]
    assert truth(tree, ["A", "B", "C"]) == expected


def test_function_refuses_garbage():
    with pytest.raises(eco_patch.PatchError):
        eco_patch.parse_function("A + (B")


def test_cell_kinds(masters):
    assert masters["NAND2"].kind == "logic"
    assert masters["DFF"].kind == "register"
    assert masters["RAM"].kind == "box"
    assert masters["RAM"].outputs == ["dout[3]", "dout[2]", "dout[1]", "dout[0]"]
    assert masters["BUF"].is_buffer() and not masters["INV"].is_buffer()
    assert eco_patch.register_state(masters["DFF"])[2] is False


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def test_register_output_is_stored_value_inverted(masters, tmp_path):
    base = design(masters, tmp_path, BASE, "base")
    leaves = eco_patch.Leaves(1024, 7)
    values = base.simulate(leaves)
    stored = leaves.value("reg:r1")
    assert values["r1_qn"] == stored ^ leaves.mask
    assert values["n2"] == (leaves.value("port:a") & stored) ^ leaves.mask


def test_changed_root_found(masters, tmp_path):
    base = design(masters, tmp_path, BASE, "base")
    new = design(masters, tmp_path, NEW, "new")
    routed = design(masters, tmp_path, ROUTED, "routed")
    eco_patch.check_registers(new.netlist, base.netlist, routed.netlist)
    leaves = eco_patch.Leaves(1024, 7)
    changed = eco_patch.changed_roots(new, new.simulate(leaves), base, base.simulate(leaves),
                                      routed, routed.simulate(leaves))
    assert changed == [("r2", "D")]


def test_renamed_register_refused(masters, tmp_path):
    base = design(masters, tmp_path, BASE, "base")
    new = design(masters, tmp_path, NEW.replace("DFF r2 ", "DFF r2_renamed "), "new")
    routed = design(masters, tmp_path, ROUTED, "routed")
    with pytest.raises(eco_patch.PatchError, match="register names differ"):
        eco_patch.check_registers(new.netlist, base.netlist, routed.netlist)


def test_wrong_base_refused(masters, tmp_path):
    base = design(masters, tmp_path, BASE, "base")
    new = design(masters, tmp_path, NEW, "new")
    routed = design(masters, tmp_path, ROUTED.replace(".B(n1), .Y(n2)", ".B(r1_qn), .Y(n2)"), "routed")
    leaves = eco_patch.Leaves(1024, 7)
    with pytest.raises(eco_patch.PatchError, match="routed netlist differs"):
        eco_patch.changed_roots(new, new.simulate(leaves), base, base.simulate(leaves),
                                routed, routed.simulate(leaves))


def test_rewire_point_keeps_hold_chain(masters, tmp_path):
    routed = design(masters, tmp_path, ROUTED, "routed")
    point, chain = eco_patch.rewire_point(routed, ("r2", "D"))
    assert point == ("h1", "A")
    assert chain == {"hold1", "hold2"}


def test_rewire_point_stops_at_port_buffer(masters, tmp_path):
    routed = design(masters, tmp_path, ROUTED, "routed")
    point, chain = eco_patch.rewire_point(routed, ("r1", "D"))
    assert point == ("r1", "D")
    assert chain == set()


# ----------------------------------------------------------------------------
# Logic minimization
# ----------------------------------------------------------------------------

def test_minimized_cover_matches_function():
    generator = random.Random(3)
    for _ in range(50):
        count = generator.randint(1, 5)
        minterms = list(range(1 << count))
        generator.shuffle(minterms)
        on = set(minterms[:generator.randint(1, len(minterms) - 1)])
        dont_care = {minterm for minterm in minterms if minterm not in on and generator.random() < 0.3}
        names = [f"d{index}" for index in range(count)]
        tree = eco_patch.sum_of_products(eco_patch.minimize(on, dont_care, count), names)
        for minterm in minterms:
            values = {name: (minterm >> index) & 1 for index, name in enumerate(names)}
            result = eco_patch.evaluate_tree(tree, values, 1)
            if minterm in on:
                assert result == 1
            elif minterm not in dont_care:
                assert result == 0


# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

def patch_commands(second_input):
    return [
        ("patch_net", "eco_net_0", ""),
        ("patch_connect", "spare_c00_or2_0", "A", "n2", ""),
        ("patch_connect", "spare_c00_or2_0", "B", second_input, ""),
        ("patch_connect", "spare_c00_or2_0", "Y", "eco_net_0", ""),
        ("patch_connect", "h1", "A", "eco_net_0", ""),
    ]


def test_patch_on_spare_passes(masters, tmp_path):
    new = design(masters, tmp_path, NEW, "new")
    routed = design(masters, tmp_path, ROUTED, "routed")
    patched = eco_patch.apply_commands(routed.netlist, patch_commands("b"))
    eco_patch.check_patched(patched, new, routed, eco_patch.Leaves(1024, 8), [], set())


def test_wrong_patch_fails(masters, tmp_path):
    new = design(masters, tmp_path, NEW, "new")
    routed = design(masters, tmp_path, ROUTED, "routed")
    patched = eco_patch.apply_commands(routed.netlist, patch_commands("a_buf"))
    with pytest.raises(eco_patch.PatchError, match="differs from the new one"):
        eco_patch.check_patched(patched, new, routed, eco_patch.Leaves(1024, 8), [], set())


def test_patch_command_on_unknown_net_fails(masters, tmp_path):
    routed = design(masters, tmp_path, ROUTED, "routed")
    with pytest.raises(eco_patch.PatchError, match="never made"):
        eco_patch.apply_commands(routed.netlist, [("patch_connect", "h1", "A", "eco_net_9", "")])
