import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
MAP_SCRIPT = ROOT / "scripts" / "spare_map.py"
CHECK_SCRIPT = ROOT / "scripts" / "check_spares.py"
CASE = ROOT / "tests" / "cases" / "spares"
BASE = (CASE / "base.def").read_text()
RECORD = (CASE / "metal.txt").read_text()

# the flop taken by the metal fix: its data from a new net, its output driving another
FLAG_NETS = ("    - flag_next ( u_inc Y ) ( spare_00_dff_0 D ) + USE SIGNAL ;\n"
             "    - flag_q ( spare_00_dff_0 QN ) ( u_count\\[3\\]$_DFF_P_ D ) + USE SIGNAL ;\n")


def taken_flop(text):
    text = text.replace("( spare_00_and_0 A )\n      ( spare_00_dff_0 D )", "( spare_00_and_0 A )")
    return text.replace("END NETS", FLAG_NETS + "END NETS")


def scan_flop(text):
    text = text.replace("spare_00_dff_0 DFFHQNx1_ASAP7_75t_R", "spare_00_dff_0 SDFHx1_ASAP7_75t_R")
    text = text.replace("( spare_00_dff_0 D )", "( spare_00_dff_0 D ) ( spare_00_dff_0 SI )")
    return text.replace("( spare_00_and_0 B )", "( spare_00_and_0 B ) ( spare_00_dff_0 SE )")


def check(tmp_path, revision, base=BASE, record=None):
    (tmp_path / "base.def").write_text(base)
    (tmp_path / "revision.def").write_text(revision)
    mapped = subprocess.run([sys.executable, str(MAP_SCRIPT), "--def", str(tmp_path / "base.def"),
                             "--out", str(tmp_path / "map.csv")], capture_output=True, text=True)
    assert mapped.returncode == 0, mapped.stderr
    command = [sys.executable, str(CHECK_SCRIPT), "--map", str(tmp_path / "map.csv"),
               "--def", str(tmp_path / "revision.def")]
    if record is not None:
        (tmp_path / "metal.txt").write_text(record)
        command += ["--metal-record", str(tmp_path / "metal.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_unchanged_layout_passes(tmp_path):
    status, output = check(tmp_path, BASE)
    assert status == 0, output
    assert "4 spares of the map, 0 used by the metal fix, 4 checked for their ties" in output


def test_map_holds_ties_of_every_input(tmp_path):
    check(tmp_path, BASE)
    rows = (tmp_path / "map.csv").read_text().splitlines()
    assert "spare_00_and_0,AND2x2_ASAP7_75t_L,00,1.836,1.350,FS,A=spare_00_low_a B=spare_00_low_b,free" in rows
    assert "spare_00_dff_0,DFFHQNx1_ASAP7_75t_R,00,2.916,2.160,N,D=spare_00_low_a,free" in rows


def test_flop_of_another_threshold_voltage_fails(tmp_path):
    status, output = check(tmp_path, BASE.replace("DFFHQNx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_L"))
    assert status == 1
    assert "fault: spare_00_dff_0: DFFHQNx1_ASAP7_75t_L where the map has DFFHQNx1_ASAP7_75t_R" in output


def test_moved_spare_fails(tmp_path):
    status, output = check(tmp_path, BASE.replace("( 1836 1350 ) FS", "( 1944 1350 ) FS"))
    assert status == 1
    assert "fault: spare_00_and_0: at (1.944, 1.350) FS where the map has (1.836, 1.350) FS" in output


def test_flipped_spare_fails(tmp_path):
    status, output = check(tmp_path, BASE.replace("( 1512 1350 ) FS", "( 1512 1350 ) N"))
    assert status == 1
    assert "fault: spare_00_tie_b: at (1.512, 1.350) N" in output


def test_missing_spare_fails(tmp_path):
    revision = BASE.replace("    - spare_00_tie_b TIELOx1_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;\n", "")
    status, output = check(tmp_path, revision)
    assert status == 1
    assert "fault: spare_00_tie_b: missing from the layout" in output


def test_spare_taken_without_record_fails(tmp_path):
    status, output = check(tmp_path, taken_flop(BASE))
    assert status == 1
    assert "fault: spare_00_dff_0/D: on flag_next where the map ties it to spare_00_low_a" in output
    assert "fault: spare_00_dff_0: connected to D=flag_next QN=flag_q, but no fix records it as used" in output


def test_spare_taken_by_recorded_fix_passes(tmp_path):
    status, output = check(tmp_path, taken_flop(BASE), record=RECORD)
    assert status == 0, output
    assert "1 used by the metal fix, 3 checked for their ties" in output


def test_recorded_spare_still_keeps_its_cell(tmp_path):
    revision = taken_flop(BASE).replace("DFFHQNx1_ASAP7_75t_R", "DFFHQNx2_ASAP7_75t_R")
    status, output = check(tmp_path, revision, record=RECORD)
    assert status == 1
    assert "fault: spare_00_dff_0: DFFHQNx2_ASAP7_75t_R where the map has DFFHQNx1_ASAP7_75t_R" in output


def test_unparsed_record_fails(tmp_path):
    record = RECORD.replace("spare_00_dff_0         (3.4, 2.3)", "spare_00_dff_0")
    status, output = check(tmp_path, taken_flop(BASE), record=record)
    assert status == 1
    assert "not a gate assignment" in output
    assert "1 gates on spares, 0 assignments read" in output


def test_record_without_assignment_fails(tmp_path):
    record = RECORD.split("gate assignment")[0]
    status, output = check(tmp_path, taken_flop(BASE), record=record)
    assert status == 1
    assert "no gate assignment" in output


def test_scan_flop_ties_come_from_the_map(tmp_path):
    base = scan_flop(BASE)
    status, output = check(tmp_path, base, base=base)
    assert status == 0, output
    assert "D=spare_00_low_a SE=spare_00_low_b SI=spare_00_low_a" in (tmp_path / "map.csv").read_text()

    revision = base.replace(" ( spare_00_dff_0 SE )", "").replace("END NETS",
                            "    - scan_en ( spare_00_dff_0 SE ) + USE SIGNAL ;\nEND NETS")
    status, output = check(tmp_path, revision, base=base)
    assert status == 1
    assert "fault: spare_00_dff_0/SE: on scan_en where the map ties it to spare_00_low_b" in output


def test_map_with_taken_spare_fails(tmp_path):
    status, output = check(tmp_path, taken_flop(BASE), base=taken_flop(BASE), record=RECORD)
    assert status == 1
    assert "spare_00_dff_0 is taken in the base" in output


def test_unfinished_layout_fails(tmp_path):
    status, output = check(tmp_path, BASE.split("END NETS")[0])
    assert status == 1
    assert "could not read its inputs" in output
