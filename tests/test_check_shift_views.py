import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_shift_views.py"

SETUP_HOLD = """        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
"""

CLOCK_TO_OUTPUT = """        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
"""


def view(path, scan_in=(SETUP_HOLD, SETUP_HOLD), scan_out=(CLOCK_TO_OUTPUT, CLOCK_TO_OUTPUT)):
    pins = ""
    for bus, arcs, direction in (("scan_in", scan_in, "input"), ("scan_out", scan_out, "output")):
        pins += '    bus("%s") {\n      bus_type : %s;\n      direction : %s;\n' % (bus, bus, direction)
        for index, body in enumerate(arcs):
            pins += '      pin("%s[%d]") {\n        direction : %s;\n%s      }\n' % (bus, index, direction, body)
        pins += "    }\n"
    path.write_text('library (blk_shift_slow) {\n  /* view */\n  cell ("blk") {\n    pin("clk") {\n'
                    '      direction : input;\n    }\n' + pins + "  }\n}\n")
    return path


def check(*pairs):
    arguments = []
    for shift, func in pairs:
        arguments += ["--view", "%s=%s" % (shift, func)]
    result = subprocess.run([sys.executable, str(SCRIPT)] + arguments, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_complete_view_passes(tmp_path):
    func = view(tmp_path / "func.lib")
    code, out = check((view(tmp_path / "shift.lib"), func))
    assert code == 0, out
    assert "2 of 2 scan_in with setup and hold, 2 of 2 scan_out with clock-to-output" in out


def test_scan_in_without_setup_fails(tmp_path):
    func = view(tmp_path / "func.lib")
    hold_only = SETUP_HOLD.split("        timing() {")[2]
    shift = view(tmp_path / "shift.lib", scan_in=(SETUP_HOLD, "        timing() {" + hold_only))
    code, out = check((shift, func))
    assert code == 1
    assert "scan_in[1] has no setup arc" in out


def test_scan_out_without_arc_fails(tmp_path):
    func = view(tmp_path / "func.lib")
    code, out = check((view(tmp_path / "shift.lib", scan_out=(CLOCK_TO_OUTPUT, "")), func))
    assert code == 1
    assert "scan_out[1] has no clock-to-output arc" in out


def test_missing_port_fails(tmp_path):
    func = view(tmp_path / "func.lib")
    code, out = check((view(tmp_path / "shift.lib", scan_in=(SETUP_HOLD,)), func))
    assert code == 1
    assert "scan_in[1] is missing" in out


def test_missing_view_fails(tmp_path):
    code, out = check((tmp_path / "none.lib", view(tmp_path / "func.lib")))
    assert code == 1
    assert "cannot read" in out
