import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_top_abstract.py"
TECH = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
OVERLAP = ROOT / "flow" / "handoff" / "overlap.lef"

PINS = """  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.084 5.024 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 0 5.024 0.084 ;
    END
  END b
"""

L_OBSTRUCTIONS = """    LAYER M1 ;
      RECT 0 0 40 10 ;
      RECT 0 10 20 20 ;
"""

L_OUTLINE = """    LAYER OVERLAP ;
      POLYGON 0 0 40 0 40 10 20 10 20 20 0 20 ;
"""


def abstract(pins=PINS, obstructions=L_OBSTRUCTIONS, outline=L_OUTLINE):
    return ("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO blk\n  CLASS BLOCK ;\n"
            "  FOREIGN blk 0 0 ;\n  SIZE 40 BY 20 ;\n" + pins + "  OBS\n" + obstructions + outline +
            "  END\nEND blk\nEND LIBRARY\n")


def check(tmp_path, text=None, path=None, overlap=OVERLAP):
    if path is None:
        path = tmp_path / "blk.lef"
        path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--abstract", str(path), "--macro", "blk",
                             "--tech", str(TECH), "--overlap", str(overlap), "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def test_l_with_open_quarter_passes(tmp_path):
    code, out = check(tmp_path, abstract())
    assert code == 0, out
    assert "top abstract: PASS" in out
    assert "a polygon of 6 corners on OVERLAP" in out
    assert "kit alone: macro blk: 40 x 20 um, no OVERLAP shape" in out
    assert "does not count as a pass of the L" in out


def test_l_without_the_fragment_fails(tmp_path):
    code, out = check(tmp_path, abstract(), overlap=tmp_path / "none.lef")
    assert code == 1
    assert "missing or empty" in out


def test_fragment_of_another_layer_fails(tmp_path):
    fragment = tmp_path / "routing.lef"
    fragment.write_text("LAYER M10\n  TYPE ROUTING ;\nEND M10\n")
    code, out = check(tmp_path, abstract(), overlap=fragment)
    assert code == 1
    assert "must define exactly one layer, of TYPE OVERLAP" in out


def test_rectangle_obstructed_over_quarter_fails(tmp_path):
    code, out = check(tmp_path, abstract(obstructions="    LAYER M1 ;\n      RECT 0 0 40 20 ;\n", outline=""))
    assert code == 1
    assert "the outline is the rectangle" in out
    assert "fault: outline boxes: 1 over the stand-in" in out
    assert "fault: obstructions: 1 over the stand-in" in out
    assert "KLayout finds no L" in out


def test_obstruction_in_quarter_fails(tmp_path):
    code, out = check(tmp_path, abstract(obstructions=L_OBSTRUCTIONS + "    LAYER M3 ;\n      RECT 25 12 30 15 ;\n"))
    assert code == 1
    assert "fault: obstructions: 1 over the stand-in, among them M3 (25, 12) to (30, 15)" in out
    assert "1 shape on M3.OBS over the quarter" in out


def test_pin_on_quarter_edge_fails(tmp_path):
    pin = ("  PIN c\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n"
           "        RECT 19.916 12 20 12.024 ;\n    END\n  END c\n")
    code, out = check(tmp_path, abstract(pins=PINS + pin))
    assert code == 1
    assert "fault: pin shapes: 1 over the stand-in, among them c" in out


def test_outline_over_quarter_fails(tmp_path):
    code, out = check(tmp_path, abstract(outline="    LAYER OVERLAP ;\n      RECT 0 0 40 20 ;\n"))
    assert code == 1
    assert "fault: outline boxes: 1 over the stand-in" in out
    assert "the L on OVERLAP covers part of the quarter" in out


def test_missing_abstract_fails(tmp_path):
    code, out = check(tmp_path, path=tmp_path / "none.lef")
    assert code == 1
    assert "missing or empty" in out


def test_abstract_without_the_macro_fails(tmp_path):
    code, out = check(tmp_path, abstract().replace("blk", "other"))
    assert code == 1
    assert "holds no macro blk" in out
