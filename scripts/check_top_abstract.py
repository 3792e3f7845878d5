#!/usr/bin/env python3
"""The top's abstract in a small chip floorplan, with a stand-in block in the link engine's quarter.

OpenROAD places the top and a stand-in that fills the northeast quarter of the top's box, and the
placement is legal only when the stand-in overlaps neither the top's outline nor any obstruction,
touches no pin of the top, and both lie inside the die. KLayout then reads the same abstract and
must find the L on the OVERLAP layer and no shape of the top over the quarter.

OpenROAD reads the OVERLAP layer only when the technology LEF defines a layer of that type, so the
check reads a copy of the technology LEF with one added where the kit has none.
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
OVERLAP_LAYER = "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n"
TIMEOUT = 600


def parse_arguments():
    parser = argparse.ArgumentParser(description="Place the top's abstract beside a stand-in in its link engine's quarter.")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the top")
    parser.add_argument("--macro", required=True, help="name of the top's macro")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, read after the technology")
    parser.add_argument("--work", required=True, help="folder for the technology copy and the stand-in")
    parser.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 4")
    return parser.parse_args()


def technology_with_overlap(tech, work):
    text = tech.read_text()
    if re.search(r"^\s*TYPE\s+OVERLAP\s*;", text, re.M):
        return tech, False
    first_layer = re.search(r"^LAYER\s", text, re.M)
    if first_layer is None:
        raise ValueError("%s defines no layer" % tech)
    copy = work / "tech_overlap.lef"
    copy.write_text(text[:first_layer.start()] + OVERLAP_LAYER + text[first_layer.start():])
    return copy, True


def floorplan(arguments, tech, work):
    environment = dict(os.environ, TECH_LEF=str(tech), CELL_LEFS=" ".join(arguments.lef),
                       ABSTRACT=arguments.abstract, MACRO=arguments.macro, STAND_IN=str(work / "link_engine.lef"))
    try:
        run = subprocess.run(shlex.split(arguments.openroad) + [str(TCL)], env=environment, capture_output=True,
                             text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("fault: the floorplan did not run: %s" % error)
        return False
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if not line.startswith(("[INFO ODB-", "OpenROAD ")):
            print(line)
    passed = run.returncode == 0 and "result: PASS" in lines
    if not passed and "result: FAIL" not in " ".join(lines):
        print("fault: the floorplan ended with code %d and no result" % run.returncode)
    return passed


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
    missing = [path for path in [arguments.abstract, arguments.tech] + arguments.lef
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        print("fault: missing or empty: %s" % ", ".join(missing))
        print("top abstract: FAIL")
        return 1

    print("abstract: %s" % arguments.abstract)
    try:
        tech, added = technology_with_overlap(pathlib.Path(arguments.tech), work)
    except ValueError as error:
        print("fault: %s" % error)
        print("top abstract: FAIL")
        return 1
    if added:
        print("technology: %s defines no OVERLAP layer, so the check reads a copy with one" % arguments.tech)
    placed = floorplan(arguments, tech, work)
    read = second_reader(arguments)
    print("top abstract: %s" % ("PASS" if placed and read else "FAIL"))
    return 0 if placed and read else 1


if __name__ == "__main__":
    sys.exit(main())
