import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_macros_frozen.py"

LEF = """VERSION 5.8 ;
MACRO INVx1
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1
MACRO FILLER
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER
MACRO bank
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END bank
END LIBRARY
"""

BASE_COMPONENTS = [
    "- u_bank\\[0\\] bank + FIXED ( 1000 2000 ) N ;",
    "- u_bank\\[1\\] bank + FIXED ( 25000 2000 ) FN ;",
    "- u_inv INVx1 + PLACED ( 40000 500 ) N ;",
    "- FILLER_1 FILLER + PLACED ( 40216 500 ) N ;",
]


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 40000 ) ;",
             "COMPONENTS %d ;" % len(components)] + ["    " + line for line in components] + \
            ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
             "      + PORT", "        + LAYER M4 ( -12 -12 ) ( 12 12 )", "        + FIXED ( 0 20000 ) N ;",
             "END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def check(tmp_path, components, base=None):
    (tmp_path / "cells.lef").write_text(LEF)
    write_def(tmp_path / "base.def", BASE_COMPONENTS if base is None else base)
    write_def(tmp_path / "eco.def", components)
    result = subprocess.run([sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.def"),
                             "--eco", str(tmp_path / "eco.def"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def replaced(old, new):
    return [new if line == old else line for line in BASE_COMPONENTS]


def test_unchanged_macros_pass(tmp_path):
    status, output = check(tmp_path, BASE_COMPONENTS)
    assert status == 0, output
    assert "2 macros keep their places" in output


def test_cells_may_change(tmp_path):
    components = replaced("- u_inv INVx1 + PLACED ( 40000 500 ) N ;", "- u_inv INVx1 + PLACED ( 41000 770 ) FS ;")
    components = components[:3] + ["- u_new INVx1 + PLACED ( 42000 500 ) N ;"]
    status, output = check(tmp_path, components)
    assert status == 0, output


@pytest.mark.parametrize("new, shown", [
    ("- u_bank\\[0\\] bank + FIXED ( 1054 2000 ) N ;", "changed    u_bank[0]"),
    ("- u_bank\\[0\\] bank + FIXED ( 1000 2000 ) FN ;", "changed    u_bank[0]"),
    ("- u_bank\\[0\\] bank + PLACED ( 1000 2000 ) N ;", "changed    u_bank[0]"),
])
def test_moved_turned_or_unfixed_macro_fails(tmp_path, new, shown):
    status, output = check(tmp_path, replaced("- u_bank\\[0\\] bank + FIXED ( 1000 2000 ) N ;", new))
    assert status == 1
    assert shown in output
    assert "1 of 2 macros" in output


def test_missing_macro_fails(tmp_path):
    status, output = check(tmp_path, BASE_COMPONENTS[1:])
    assert status == 1
    assert "missing    u_bank[0]" in output


def test_new_macro_fails(tmp_path):
    status, output = check(tmp_path, BASE_COMPONENTS + ["- u_bank\\[2\\] bank + FIXED ( 1000 9000 ) N ;"])
    assert status == 1
    assert "new        u_bank[2]" in output


def test_unknown_master_fails(tmp_path):
    status, output = check(tmp_path, BASE_COMPONENTS + ["- u_ram ram64 + FIXED ( 1000 9000 ) N ;"])
    assert status == 1
    assert "no LEF describes: ram64" in output


def test_base_without_macros_fails(tmp_path):
    cells = BASE_COMPONENTS[2:]
    status, output = check(tmp_path, cells, base=cells)
    assert status == 1
    assert "places no macro" in output


def test_missing_def_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    write_def(tmp_path / "base.def", BASE_COMPONENTS)
    result = subprocess.run([sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.def"),
                             "--eco", str(tmp_path / "none.def"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "is missing" in result.stdout
