#!/usr/bin/env python3
"""The spare cells of a routed DEF: name, cell, place and whether a fix has taken them."""
import argparse
import re
import sys

SPARE = re.compile(r"spare_(\d+)_([a-z]+)_(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        sys.exit(f"spare_map: {arguments.def_file} lacks UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))

    # a spare is taken once one of its inputs leaves the tie nets or its output drives a net
    taken = set()
    for entry in re.split(r";\s*\n", nets.group(1)):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        tie = re.match(r"spare_\d+_low_[ab]$", words[1]) is not None
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if SPARE.match(inst) and not tie and pin != "CLK":
                taken.add(inst)

    rows = []
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or not (SPARE.match(words[1]) or re.match(r"spare_\d+_tie_", words[1])):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            sys.exit(f"spare_map: {words[1]} is not placed")
        group = words[1].split("_")[1]
        rows.append((words[1], words[2], group, int(place.group(1)) / scale, int(place.group(2)) / scale,
                     place.group(3), "taken" if words[1] in taken else "free"))
    if not rows:
        sys.exit(f"spare_map: no spare cells in {arguments.def_file}")
    with open(arguments.out, "w") as out:
        out.write("name,cell,group,x_um,y_um,orientation,state\n")
        for row in sorted(rows):
            out.write("%s,%s,%s,%.3f,%.3f,%s,%s\n" % row)
    free = sum(1 for row in rows if row[-1] == "free")
    print(f"spare_map: {len(rows)} spare cells in {len({row[2] for row in rows})} groups, {len(rows) - free} taken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
