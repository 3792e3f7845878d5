"""The metal fix's split of the router's violation report into the fix's markers and the others."""
import pathlib
import subprocess

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "flow" / "common" / "metal_markers.tcl"

TOUCHED = ["metal_was_low3", "_00064_"]

OURS = """violation type: Lef58EolKeepOut
\tsrcs: net:metal_was_low3 inst:spare_13_dff_1
\tbbox = (84.7670, 95.1840) - (84.7930, 95.1840) on Layer M2
"""

THEIRS = """violation type: Short
\tsrcs: net:VDD obstruction:
\tbbox = (3.1200, 0.0000) - (3.1440, 0.0240) on Layer M5
violation type: Lef58EolKeepOut
\tsrcs: net:uk_valid obstruction:
\tbbox = (3.1200, 0.0000) - (3.1200, 0.0240) on Layer M5
"""


def split(report, tmp_path):
    path = tmp_path / "report.rpt"
    path.write_text(report)
    script = tmp_path / "run.tcl"
    script.write_text(
        f"source {{{SCRIPT}}}\n"
        "set touched [dict create]\n"
        + "".join(f"dict set touched {{{name}}} 1\n" for name in TOUCHED)
        + f"set file [open {{{path}}}]\n"
        "lassign [fix_markers [read $file] $touched] kept others\n"
        "puts \"[llength $kept] $others\"\n"
    )
    return subprocess.run(["tclsh", str(script)], capture_output=True, text=True)


def counts(report, tmp_path):
    result = split(report, tmp_path)
    assert result.returncode == 0, result.stderr
    return tuple(int(x) for x in result.stdout.split())


def test_empty_report_has_no_marker(tmp_path):
    assert counts("", tmp_path) == (0, 0)


def test_markers_of_held_nets_and_blockages_are_not_the_fix(tmp_path):
    assert counts(THEIRS, tmp_path) == (0, 2)


def test_a_touched_net_counts_wherever_it_stands(tmp_path):
    assert counts(THEIRS + OURS + THEIRS, tmp_path) == (1, 4)
    both = OURS.replace("inst:spare_13_dff_1", "net:_00064_")
    assert counts(both, tmp_path) == (1, 0)


def test_a_name_that_only_begins_like_a_touched_net_does_not_count(tmp_path):
    assert counts(OURS.replace("metal_was_low3", "metal_was_low31"), tmp_path) == (0, 1)


@pytest.mark.parametrize("bad", [
    "Number of violations = 3\n" + OURS,
    "violation type: Short\n\tbbox = (0, 0) - (1, 1) on Layer M2\n",
])
def test_a_report_that_is_not_understood_fails(bad, tmp_path):
    result = split(bad, tmp_path)
    assert result.returncode != 0
    assert "violation report:" in result.stderr
