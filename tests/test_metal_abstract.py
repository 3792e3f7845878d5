"""The metal revision's published abstract: the ECO abstract's cover with the fix's new shapes."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "flow" / "ddu_partition" / "metal_abstract.py"


def macro(pins, obs):
    """A one-macro LEF with signal pins on M5 and the given obstruction rectangles per layer."""
    lines = ["VERSION 5.8 ;", "MACRO ddu_partition", "  CLASS BLOCK ;", "  SIZE 10 BY 12 ;"]
    for name, rect in pins:
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    PORT", "      LAYER M5 ;",
                  "        RECT  " + " ".join(str(value) for value in rect) + " ;", "    END", f"  END {name}"]
    lines += ["  OBS"]
    for layer, rects in obs.items():
        lines.append(f"    LAYER {layer} ;")
        lines += ["     RECT  " + " ".join(str(value) for value in rect) + " ;" for rect in rects]
    lines += ["  END", "END ddu_partition", "END LIBRARY", ""]
    return "\n".join(lines)


PINS = [("a", (1, 0, 1.024, 0.1))]
COVER = (0, 0.5, 4, 3)            # the ECO cover: one grown block
OLD = (1, 1, 1.024, 2)            # an ECO wire under it
NEW = (6, 8, 6.024, 11)           # a wire that the fix added, where the ECO cover has a gap
GONE = (2, 1, 2.024, 2)           # an ECO wire that the fix took away


def run(tmp_path, published, eco_metal, metal):
    paths = {}
    for name, text in (("eco", published), ("eco_metal", eco_metal), ("metal", metal)):
        paths[name] = tmp_path / f"{name}.lef"
        paths[name].write_text(text)
    out = tmp_path / "out.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), "--eco", str(paths["eco"]),
                             "--eco-metal", str(paths["eco_metal"]), "--metal", str(paths["metal"]),
                             "--out", str(out)], capture_output=True, text=True)
    return result, out


def obstruction_rects(text):
    obs = text[text.index("  OBS"):]
    return [tuple(float(value) for value in line.split()[1:5]) for line in obs.splitlines()
            if line.strip().startswith("RECT")]


def test_new_shapes_join_the_eco_cover(tmp_path):
    result, out = run(tmp_path, macro(PINS, {"M5": [COVER]}), macro(PINS, {"M5": [OLD, GONE]}),
                      macro(PINS, {"M5": [OLD, NEW]}))
    assert result.returncode == 0, result.stderr
    rects = obstruction_rects(out.read_text())
    assert sorted(rects) == sorted([COVER, NEW])
    assert "M5 1" in result.stdout and "1 ECO shapes" in result.stdout
    # the pins are the ECO abstract's, untouched
    assert "RECT  1 0 1.024 0.1 ;" in out.read_text()


def test_shapes_on_a_layer_without_cover(tmp_path):
    result, out = run(tmp_path, macro(PINS, {"M5": [COVER]}), macro(PINS, {"M5": [OLD]}),
                      macro(PINS, {"M5": [OLD], "M4": [NEW]}))
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "LAYER M4 ;" in text and (6.0, 8.0, 6.024, 11.0) in obstruction_rects(text)


def test_fails_when_a_pin_moved(tmp_path):
    moved = [("a", (2, 0, 2.024, 0.1))]
    result, out = run(tmp_path, macro(PINS, {"M5": [COVER]}), macro(PINS, {"M5": [OLD]}),
                      macro(moved, {"M5": [OLD, NEW]}))
    assert result.returncode != 0
    assert "pins differ" in result.stderr
    assert not out.exists()


def test_fails_on_a_file_without_obstructions(tmp_path):
    result, out = run(tmp_path, "MACRO ddu_partition\n  SIZE 10 BY 12 ;\nEND ddu_partition\n",
                      macro(PINS, {"M5": [OLD]}), macro(PINS, {"M5": [OLD, NEW]}))
    assert result.returncode != 0
    assert not out.exists()
