#!/usr/bin/env python3
"""The top's abstract in a small chip floorplan, with a stand-in block in the link engine's quarter.

OpenROAD places the top and a stand-in that fills the northeast quarter of the top's box, and the
placement is legal only when the stand-in overlaps neither the top's outline nor any obstruction,
touches no pin of the top, and both lie inside the die. KLayout then reads the same abstract and
must find the L on the OVERLAP layer and no shape of the top over the quarter.

OpenROAD reads the OVERLAP layer only when the technology LEF defines a layer of that type, and the
kit's has none. It takes one technology LEF a session (a second read_lef -tech makes a second
technology, and a library LEF cannot add a layer), so the delivered one-layer fragment is put into a
copy of the kit's technology LEF ahead of its first layer, as a chip flow must do. Only that run
can pass. The floorplan is then placed again on the kit's technology LEF alone, and its result is
reported as what a flow without the fragment gets: it is never counted as a pass of the L.
"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

import klayout.db as db

TCL = pathlib.Path(__file__).with_suffix(".tcl")
TIMEOUT = 600


def parse_arguments():
    parser = argparse.ArgumentParser(description="Place the top's abstract beside a stand-in in its link engine's quarter.")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the top")
    parser.add_argument("--macro", required=True, help="name of the top's macro")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--overlap", required=True, help="LEF fragment that defines the OVERLAP layer")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, read after the technology")
    parser.add_argument("--work", required=True, help="folder for the technology copy and the stand-in")
    parser.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 4")
    return parser.parse_args()


def layer_blocks(text):
    return re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)


def technology_with_overlap(tech, fragment, work):
    """A copy of the technology LEF with the fragment's layer ahead of its first layer."""
    text = tech.read_text()
    blocks = layer_blocks(fragment.read_text())
    if len(blocks) != 1 or not re.search(r"^\s*TYPE\s+OVERLAP\s*;", blocks[0][1], re.M):
        raise ValueError("%s must define exactly one layer, of TYPE OVERLAP" % fragment)
    name = blocks[0][0]
    if any(layer == name for layer, _ in layer_blocks(text)):
        raise ValueError("%s already defines a layer %s" % (tech, name))
    first_layer = re.search(r"^LAYER\s", text, re.M)
    if first_layer is None:
        raise ValueError("%s defines no layer" % tech)
    layer = re.search(r"^LAYER\s+%s\s*$.*?^END\s+%s\s*$" % (name, name), fragment.read_text(), re.M | re.S).group(0)
    copy = work / "tech_overlap.lef"
    copy.write_text(text[:first_layer.start()] + layer + "\n\n" + text[first_layer.start():])
    return copy


def floorplan(arguments, tech, work, prefix=""):
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, TECH_LEF=str(tech), CELL_LEFS=" ".join(arguments.lef),
                       ABSTRACT=arguments.abstract, MACRO=arguments.macro, STAND_IN=str(work / "link_engine.lef"))
    try:
        run = subprocess.run(shlex.split(arguments.openroad) + [str(TCL)], env=environment, capture_output=True,
                             text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("%sfault: the floorplan did not run: %s" % (prefix, error))
        return False, []
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if not line.startswith(("[INFO ODB-", "OpenROAD ")):
            print(prefix + line)
    passed = run.returncode == 0 and "result: PASS" in lines
    if not passed and "result: FAIL" not in " ".join(lines):
        print("%sfault: the floorplan ended with code %d and no result" % (prefix, run.returncode))
    return passed, lines


def second_reader(arguments):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(arguments.abstract, options)
    except RuntimeError as error:
        print("fault: KLayout cannot read the abstract: %s" % error)
        return False
    cell = layout.cell(arguments.macro)
    if cell is None:
        print("fault: KLayout finds no macro %s" % arguments.macro)
        return False

    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    if "OUTLINE" not in layers:
        print("fault: KLayout finds no cell outline")
        return False
    box = db.Region(cell.shapes(layers["OUTLINE"])).bbox()
    quarter = db.Region(db.Box(box.left + (box.width() + 1) // 2, box.bottom + (box.height() + 1) // 2,
                               box.right, box.top))
    outline = db.Region(cell.shapes(layers["OVERLAP.OBS"])) if "OVERLAP.OBS" in layers else db.Region()
    corners = [polygon.num_points() for polygon in outline.each_merged()]
    print("KLayout: outline box %.3f x %.3f um, %s on OVERLAP"
          % (box.width() * layout.dbu, box.height() * layout.dbu,
             " and ".join("a polygon of %d corners" % count for count in corners) or "nothing"))

    passed = True
    if outline.is_empty():
        print("fault: KLayout finds no L on the OVERLAP layer")
        passed = False
    elif not (outline & quarter).is_empty():
        print("fault: KLayout: the L on OVERLAP covers part of the quarter")
        passed = False
    for name, index in sorted(layers.items()):
        if name in ("OUTLINE", "OVERLAP.OBS"):
            continue
        shapes = db.Region(cell.shapes(index))
        shapes.merged_semantics = False
        hits = shapes.interacting(quarter) if name.endswith(".PIN") else shapes.overlapping(quarter)
        if not hits.is_empty():
            print("fault: KLayout: %d shape%s on %s over the quarter, among them %s"
                  % (hits.count(), "" if hits.count() == 1 else "s", name, next(hits.each()).bbox().to_dtype(layout.dbu)))
            passed = False
    return passed


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in [arguments.abstract, arguments.tech, arguments.overlap] + arguments.lef
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        print("fault: missing or empty: %s" % ", ".join(missing))
        print("top abstract: FAIL")
        return 1

    print("abstract: %s" % arguments.abstract)
    try:
        tech = technology_with_overlap(pathlib.Path(arguments.tech), pathlib.Path(arguments.overlap), work)
    except (OSError, ValueError, AttributeError) as error:
        print("fault: %s" % error)
        print("top abstract: FAIL")
        return 1
    print("technology: %s with the layer of %s" % (arguments.tech, arguments.overlap))
    placed, _ = floorplan(arguments, tech, work / "with_overlap")
    read = second_reader(arguments)
    passed = placed and read

    print("\ntechnology: %s alone" % arguments.tech)
    alone, lines = floorplan(arguments, pathlib.Path(arguments.tech), work / "kit_alone", "kit alone: ")
    size = next((line for line in lines if line.startswith("macro ")), "macro of unknown size").split(",")[0]
    outline = next((line for line in lines if line.startswith("outline: ")), "outline: not reported")
    print("kit alone: %s, %s; the stand-in %s. This is what a flow that reads the kit's technology LEF "
          "without the fragment gets, and it does not count as a pass of the L."
          % (size, outline[len("outline: "):], "fits" if alone else "does not fit"))

    print("top abstract: %s" % ("PASS, with the OVERLAP fragment" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
