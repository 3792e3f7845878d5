import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "spare_map.py"

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - spare_00_and_0 AND2x2_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - spare_00_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 6000 2000 ) FS ;
    - spare_00_tie_a TIELOx1_ASAP7_75t_L + PLACED ( 9000 2000 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_00_low_a ( spare_00_tie_a L ) ( spare_00_and_0 A ) ( spare_00_and_0 B ) %s ;
    - fix_net ( u_flop QN ) %s ;
END NETS
END DESIGN
"""


def run(tmp_path, text):
    path = tmp_path / "layout.def"
    path.write_text(text)
    out = tmp_path / "spares.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(path), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_free_and_taken(tmp_path):
    result, out = run(tmp_path, DEF % ("( spare_00_nor_0 A ) ( spare_00_nor_0 B )", "( spare_00_nor_0 A )"))
    assert result.returncode == 0, result.stderr
    lines = out.read_text().splitlines()
    assert "spare_00_and_0,AND2x2_ASAP7_75t_L,00,5.000,2.000,N,A=spare_00_low_a B=spare_00_low_a,free" in lines
    assert "spare_00_nor_0,NOR2x1_ASAP7_75t_L,00,6.000,2.000,FS,B=spare_00_low_a,taken" in lines
    assert "spare_00_tie_a,TIELOx1_ASAP7_75t_L,00,9.000,2.000,N,L=spare_00_low_a,free" in lines
    assert "3 spare cells in 1 groups, 1 taken" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    text = (DEF % ("", "")).replace("spare_00_and_0", "u_and").replace("spare_00_nor_0", "u_nor") \
        .replace("spare_00_tie_a", "u_tie")
    result, out = run(tmp_path, text)
    assert result.returncode != 0
    assert "no spare cells" in result.stderr
