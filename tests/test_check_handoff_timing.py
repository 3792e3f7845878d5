import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_handoff_timing.py"


def report(tmp_path, setup=0.003625, hold=0.011662):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"name": "blk-base", "figures": {"setup_slack_func_SS_ns": setup,
                                                                 "hold_slack_func_SS_ns": hold}}))
    return path


def log(tmp_path, setup="3.625", hold="11.662", code=0):
    path = tmp_path / "func.slow.log"
    path.write_text("worst setup %s ps, a to b/D\nworst hold %s ps, c to d/D\nexit %d\n" % (setup, hold, code))
    return path


def check(report_path, log_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(report_path),
                             "--session", "func.SS=%s" % log_path], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_equal_figures_pass(tmp_path):
    code, out = check(report(tmp_path), log(tmp_path, setup="3.900"))
    assert code == 0, out
    assert "handoff timing: PASS" in out


def test_difference_over_a_picosecond_fails(tmp_path):
    code, out = check(report(tmp_path), log(tmp_path, hold="18.809"))
    assert code == 1
    assert "worst hold 18.809 ps differs from sign-off's 11.662 ps by +7.147 ps" in out


def test_timer_fault_fails(tmp_path):
    code, out = check(report(tmp_path), log(tmp_path, code=1))
    assert code == 1
    assert "the timer ended with 1" in out


def test_missing_figure_fails(tmp_path):
    path = log(tmp_path)
    path.write_text("worst setup 3.625 ps, a to b/D\nexit 0\n")
    code, out = check(report(tmp_path), path)
    assert code == 1
    assert "gives no worst hold" in out


def test_missing_report_fails(tmp_path):
    code, out = check(tmp_path / "none.json", log(tmp_path))
    assert code == 1
    assert "cannot read the figures" in out
