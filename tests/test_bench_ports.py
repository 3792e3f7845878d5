"""The bench port check passes on the benches and fails on a bench with a narrow scan bus."""

import glob
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_bench_ports.py")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SEQ_MODEL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")


def top_files(bench):
    common = ["rtl/common/ddu_pkg.sv"] + sorted(f for f in glob.glob("rtl/common/*.sv") if not f.endswith("ddu_pkg.sv"))
    return (common + sorted(glob.glob("rtl/partition/*.sv")) + ["macros/fakeregfile_32x46.v"]
            + sorted(glob.glob("rtl/top/*.sv")) + ["macros/fakeregfile_64x64.v", SEQ_MODEL,
                                                   "tb/ddu_tb_pkg.sv", "tb/ddu_worst_order_pkg.sv", bench])


def run(bench):
    return subprocess.run([sys.executable, CHECK, "--top", "ddu_top_tb"] + top_files(bench), cwd=ROOT,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def test_top_bench_passes():
    result = run("tb/ddu_top_tb.sv")
    assert result.returncode == 0, result.stdout


def test_narrow_scan_bus_fails(tmp_path):
    # the top bench as release 1.0 declared its scan buses: 47 bits for the top's 71
    text = open(os.path.join(ROOT, "tb", "ddu_top_tb.sv")).read()
    narrow, count = re.subn(r"logic \[ddu_pkg::TOP_SCAN_CHAINS-1:0\] (scan_in|scan_out)", r"logic [46:0]  \1", text)
    assert count == 2
    bad = tmp_path / "ddu_top_tb.sv"
    bad.write_text(narrow)
    result = run(str(bad))
    assert result.returncode == 1, result.stdout
    assert "scan_in" in result.stdout and "scan_out" in result.stdout
