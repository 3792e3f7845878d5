"""The equivalence wrapper's renaming of reference nets, and the metal fix's flop names."""
import importlib.util
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
spec = importlib.util.spec_from_file_location("equivalence", os.path.join(ROOT, "tools", "equivalence.py"))
equivalence = importlib.util.module_from_spec(spec)
spec.loader.exec_module(equivalence)

REFERENCE = """module top(clk, d, q);
  input clk;
  input d;
  output [1:0] q;
  wire [1:0] \\u.held ;
  wire \\u.flag ;
  wire [1:0] \\u.shown ;
  \\$dff  #(.WIDTH(32'd1)) _1_ (.CLK(clk), .D(d), .Q(\\u.held [0]));
  \\$dff  #(.WIDTH(32'd1)) _2_ (.CLK(clk), .D(\\u.held [0]), .Q(\\u.held [1]));
  \\$dff  #(.WIDTH(32'd1)) _3_ (.CLK(clk), .D(d), .Q(\\u.flag ));
  assign \\u.shown  = \\u.held  | { \\u.flag , \\u.flag  };
  assign q = \\u.shown ;
endmodule
"""


def test_whole_net_renamed_everywhere():
    text = equivalence.renamed(REFERENCE, "top", "u.flag", "spare_0")
    assert "\\u.flag" not in text
    assert text.count("spare_0 ") == 4


def test_bit_gets_a_net_of_its_own():
    text = equivalence.renamed(REFERENCE, "top", "u.held[1]", "spare_1")
    assert ".Q(spare_1)" in text
    assert "wire spare_1;" in text
    assert "assign \\u.held [1] = spare_1;" in text
    assert text.index("assign \\u.held [1]") < text.index("endmodule")


def test_name_already_held_is_refused():
    with pytest.raises(SystemExit):
        equivalence.renamed(REFERENCE, "top", "u.held", "u.shown")


def test_missing_net_is_refused():
    with pytest.raises(SystemExit):
        equivalence.renamed(REFERENCE, "top", "u.none", "spare_2")


def test_bit_without_a_register_is_refused():
    with pytest.raises(SystemExit):
        equivalence.renamed(REFERENCE, "top", "u.shown[0]", "spare_3")


REPORT = """spare cell               before   used   left
SDFHx1                       38      9     29

running                  INVx1                  spare_08_inv_2         (120.9, 204.0)
was_high0                SDFHx1                 spare_00_dff_1         (12.1, 137.0)
flag0                    SDFHx1                 spare_00_dff_0         (10.8, 137.0)
spare_00_dff_1         chain 56   before spare_00_dff_0                    505 flops, 36.7 um more wire
"""


def names(tmp_path, *gates):
    record = tmp_path / "metal.txt"
    record.write_text(REPORT)
    command = [sys.executable, os.path.join(ROOT, "scripts", "metal_reference_names.py"), "--record", str(record)]
    for gate in gates:
        command += ["--gate", gate]
    return subprocess.run(command, capture_output=True, text=True)


def test_flops_named_after_their_spares(tmp_path):
    result = names(tmp_path, "was_high0=u.top[0]", "flag0=u.flag[0]")
    assert result.returncode == 0
    assert result.stdout.split() == ["--reference-name", "u.top[0]=spare_00_dff_1", "--reference-name",
                                     "u.flag[0]=spare_00_dff_0"]


def test_missing_gate_fails(tmp_path):
    assert names(tmp_path, "flag1=u.flag[1]").returncode == 1


def test_gate_that_is_no_flop_fails(tmp_path):
    assert names(tmp_path, "running=u.run").returncode == 1
