import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_handoff_list.py"

NOTES = """Block notes
===========

Views
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Folder
   * - ``handoff-blk-base``
     - ``build/handoff/base/blk``
   * - ``handoff-blk-eco``
     - ``build/handoff/eco/blk``

.. list-table::
   :header-rows: 1

   * - View
     - Block
   * - Liberty
     - ``blk_slow.lib`` and ``_fast.lib``
   * - checksums
     - ``SHA256SUMS``
   * - ECO records, ECO revision only
     - ``eco/round1.txt``, ``eco/round2.txt`` and
       ``eco/summary.txt``

Pins
----

Nothing here is a view: ``blk_extra.lib``.
"""

FILES = ["blk_slow.lib", "blk_fast.lib", "SHA256SUMS"]
ECO_FILES = ["eco/round1.txt", "eco/round2.txt", "eco/summary.txt"]


def build(tmp_path, notes=NOTES, rounds=2, base=FILES, eco=FILES + ECO_FILES):
    (tmp_path / "notes.rst").write_text(notes)
    for revision, names in (("base", base), ("eco", eco)):
        for name in names:
            path = tmp_path / "handoff" / revision / "blk" / name
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text("x\n")
    (tmp_path / "handoff" / "work" / "base").mkdir(parents=True)
    records = tmp_path / "records" / "blk"
    records.mkdir(parents=True)
    if rounds is not None:
        (records / "summary.txt").write_text("blk: ECO rounds %d, frozen base instances 100\n" % rounds)


def check(tmp_path, notes="notes.rst"):
    result = subprocess.run([sys.executable, str(SCRIPT), "--notes", str(tmp_path / notes),
                             "--handoff", str(tmp_path / "handoff"), "--records", str(tmp_path / "records"),
                             "--level", "Block=blk", "--ignore", "work"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_folders_as_listed_pass(tmp_path):
    build(tmp_path)
    code, out = check(tmp_path)
    assert code == 0, out
    assert "build/handoff/base/blk: 3 files, as listed" in out
    assert "build/handoff/eco/blk: 6 files, as listed" in out


def test_missing_file_fails(tmp_path):
    build(tmp_path, base=["blk_slow.lib", "SHA256SUMS"])
    code, out = check(tmp_path)
    assert code == 1
    assert "build/handoff/base/blk lacks blk_fast.lib, which the notes list" in out


def test_file_not_listed_fails(tmp_path):
    build(tmp_path, eco=FILES + ECO_FILES + ["blk_shift_slow.lib"])
    code, out = check(tmp_path)
    assert code == 1
    assert "build/handoff/eco/blk holds blk_shift_slow.lib, which the notes do not list" in out


def test_rounds_unlike_the_records_fail(tmp_path):
    build(tmp_path, rounds=1, eco=FILES + ["eco/round1.txt", "eco/summary.txt"])
    code, out = check(tmp_path)
    assert code == 1
    assert "blk: the notes list ECO rounds 1, 2, and its ECO records give 1 round" in out
    assert "build/handoff/eco/blk lacks eco/round2.txt" in out


def test_folder_not_in_the_notes_fails(tmp_path):
    build(tmp_path)
    (tmp_path / "handoff" / "base" / "other").mkdir()
    code, out = check(tmp_path)
    assert code == 1
    assert "build/handoff/base/other is not in the notes' table of targets" in out


def test_missing_folder_fails(tmp_path):
    build(tmp_path)
    for path in sorted((tmp_path / "handoff" / "base" / "blk").iterdir()):
        path.unlink()
    (tmp_path / "handoff" / "base" / "blk").rmdir()
    code, out = check(tmp_path)
    assert code == 1
    assert "build/handoff/base/blk is missing" in out


def test_missing_records_fail(tmp_path):
    build(tmp_path, rounds=None)
    code, out = check(tmp_path)
    assert code == 1
    assert "summary.txt is missing" in out


def test_notes_without_views_fail(tmp_path):
    build(tmp_path, notes=NOTES.replace("Views\n-----", "Files\n-----"))
    code, out = check(tmp_path)
    assert code == 1
    assert "no section 'Views'" in out


def test_missing_notes_fail(tmp_path):
    build(tmp_path)
    code, out = check(tmp_path, notes="none.rst")
    assert code == 1
    assert "FAIL" in out


def test_integration_notes_list_both_modes(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_handoff_list

    folders, files = check_handoff_list.read_notes(ROOT / "doc" / "integration.rst",
                                                   {"Partition": "ddu_partition", "Top": "ddu_top"})
    assert sorted(folders) == [("base", "ddu_partition"), ("base", "ddu_top"), ("eco", "ddu_partition"),
                               ("eco", "ddu_top"), ("fast", "ddu_partition"), ("fast", "ddu_top"),
                               ("metal", "ddu_partition"), ("metal", "ddu_top")]
    for level in ("ddu_partition", "ddu_top"):
        names = {name for name, _ in files[level]}
        for corner in ("slow", "fast", "typical"):
            assert "%s_%s.lib" % (level, corner) in names
            assert "%s_shift_%s.lib" % (level, corner) in names
            assert "%s_%s.spef" % (level, corner) in names
        assert "%s.lef" % level in names
        assert "%s_spares.csv" % level in names
