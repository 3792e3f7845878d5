import csv
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "pin_order.py"

# die 20 x 10 um; each pin is 24 x 84 nm before its orientation
PINS = [
    ("b_north", "OUTPUT", "M5", "( -12 -42 ) ( 12 42 )", "( 9000 9958 ) N"),
    ("a_north", "OUTPUT", "M5", "( -12 -42 ) ( 12 42 )", "( 12000 9958 ) N"),
    ("clk", "INPUT", "M4", "( -12 -42 ) ( 12 42 )", "( 42 5000 ) W"),
    ("rst_n", "INPUT", "M4", "( -12 -42 ) ( 12 42 )", "( 42 3000 ) E"),
    ("east_out", "OUTPUT", "M4", "( -12 0 ) ( 12 84 )", "( 20000 7000 ) W"),
    ("south_in", "INPUT", "M5", "( -12 0 ) ( 12 84 )", "( 4000 0 ) N"),
]


def write_def(path, pins):
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 10000 ) ;",
             "PINS %d ;" % (len(pins) + 1),
             "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
             "      + PORT", "        + LAYER M5 ( -60 -4000 ) ( 60 4000 )", "        + FIXED ( 100 5000 ) N ;"]
    for name, direction, layer, box, place in pins:
        lines += ["    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction),
                  "      + PORT", "        + LAYER %s %s" % (layer, box), "        + PLACED %s ;" % place]
    lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, pins):
    write_def(tmp_path / "block.def", pins)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "block.def"),
                             "--out", str(tmp_path / "pins.csv")], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_pins_by_edge_in_order(tmp_path):
    status, output = run(tmp_path, PINS)
    assert status == 0, output
    rows = list(csv.DictReader(open(tmp_path / "pins.csv")))
    assert [(row["edge"], row["order"], row["pin"]) for row in rows] == [
        ("north", "1", "b_north"), ("north", "2", "a_north"), ("east", "1", "east_out"),
        ("south", "1", "south_in"), ("west", "1", "rst_n"), ("west", "2", "clk")]
    clk = rows[-1]
    assert (clk["layer"], clk["position_um"], clk["width_um"], clk["height_um"]) == ("M4", "5", "0.084", "0.024")
    assert rows[2]["x_um"] == "19.958"


def test_pin_off_the_edge_fails(tmp_path):
    status, output = run(tmp_path, PINS + [("inside", "INPUT", "M4", "( -12 -42 ) ( 12 42 )", "( 5000 5000 ) N")])
    assert status == 1
    assert "inside lies on no single edge" in output
