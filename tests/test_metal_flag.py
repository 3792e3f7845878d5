import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "metal_flag.py"

RECORD = """metal fix at a clock period of 952 ps, from start.odb

gate assignment
running                  INVx1                  spare_09_inv_0         (156.5, 167.3)
forced_next              AO22x1                 spare_09_mux_0         (160.1, 167.3)
forced                   SDFHx1                 spare_09_dff_0         (163.2, 167.3)
forced_loop              INVx1                  spare_09_inv_1         (164.0, 167.3)
"""


def config(sources):
    return """design = "designs/ddu_top_metal.json"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
reason = "held"

[[crossing]]
scheme = "qualified"
from = [%s]
to = ["u_ring_node.packet"]
reason = "held with the response"
""" % ", ".join('"%s"' % source for source in sources)


def run(tmp_path, sources, record=RECORD):
    (tmp_path / "metal.toml").write_text(config(sources))
    (tmp_path / "metal.txt").write_text(record)
    return subprocess.run([sys.executable, str(SCRIPT), "--config", str(tmp_path / "metal.toml"),
                           "--record", str(tmp_path / "metal.txt"), "--gate", "forced",
                           "--to", "u_ring_node.packet"], capture_output=True, text=True)


def test_named_flop_passes(tmp_path):
    result = run(tmp_path, ["spare_09_dff_0"])
    assert result.returncode == 0, result.stdout
    assert "forced is on spare_09_dff_0" in result.stdout


def test_other_flop_fails(tmp_path):
    result = run(tmp_path, ["spare_09_dff_0"], RECORD.replace("spare_09_dff_0", "spare_11_dff_1"))
    assert result.returncode == 1
    assert "the fix put forced on spare_11_dff_1" in result.stdout
    assert "names spare_09_dff_0" in result.stdout


def test_pattern_of_every_spare_flop_fails(tmp_path):
    result = run(tmp_path, ["spare_*_dff_*"])
    assert result.returncode == 1
    assert "wanted exactly one instance and no pattern" in result.stdout


def test_second_flop_in_the_crossing_fails(tmp_path):
    result = run(tmp_path, ["spare_09_dff_0", "spare_09_dff_1"])
    assert result.returncode == 1
    assert "wanted exactly one instance" in result.stdout


def test_record_without_the_flag_fails(tmp_path):
    result = run(tmp_path, ["spare_09_dff_0"], RECORD.replace("forced      ", "loaded      "))
    assert result.returncode == 1
    assert "assigns the gate forced 0 times" in result.stdout
