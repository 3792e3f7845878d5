import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "metal_changes.py"

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - spare_00_and_0 AND2x2_ASAP7_75t_L + PLACED ( %s 2000 ) N ;
    - spare_00_tie_a TIELOx1_ASAP7_75t_L + PLACED ( 9000 2000 ) N ;
END COMPONENTS
NETS 3 ;
    - net_d ( u_flop D ) ( %s )
      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) ;
    - spare_00_low_a ( spare_00_tie_a L ) ( spare_00_and_0 A ) ( spare_00_and_0 B )
      + ROUTED M1 ( 9000 2000 ) ( 5000 * ) ;
    - net_far ( u_flop QN ) %s
      + ROUTED %s ( 1000 2100 ) ( 8000 * ) ;
END NETS
END DESIGN
"""


def write(path, spare_x="5000", d_pin="spare_00_and_0 Y", far_pins="", far_layer="M3"):
    path.write_text(DEF % (spare_x, d_pin, far_pins, far_layer))
    return path


def run(tmp_path, before, after):
    out = tmp_path / "report.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(before), "--after", str(after),
                             "--out", str(out)], capture_output=True, text=True)
    return result


def test_touched_net_rerouted_passes(tmp_path):
    before = write(tmp_path / "before.def", far_layer="M3")
    after = write(tmp_path / "after.def", far_pins="( spare_00_and_0 A )", far_layer="M4")
    result = run(tmp_path, before, after)
    assert result.returncode == 0, result.stdout
    assert "metal-only change: PASS" in result.stdout
    assert "0 of them with their pins unchanged" in result.stdout
    assert "M3 1" in result.stdout and "M4 1" in result.stdout


def test_untouched_net_rerouted_fails(tmp_path):
    before = write(tmp_path / "before.def", far_layer="M3")
    after = write(tmp_path / "after.def", far_layer="M4")
    result = run(tmp_path, before, after)
    assert result.returncode == 1
    assert "FAIL 1 nets that the change does not touch were routed again" in result.stdout


def test_moved_spare_fails(tmp_path):
    before = write(tmp_path / "before.def")
    after = write(tmp_path / "after.def", spare_x="5054")
    result = run(tmp_path, before, after)
    assert result.returncode == 1
    assert "FAIL cells changed: spare_00_and_0" in result.stdout


def test_missing_section_fails_loudly(tmp_path):
    before = write(tmp_path / "before.def")
    after = tmp_path / "after.def"
    after.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    result = run(tmp_path, before, after)
    assert result.returncode != 0
    assert "has no COMPONENTS section" in result.stderr
