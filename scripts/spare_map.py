#!/usr/bin/env python3
"""The spare cells of a routed DEF: name, cell, place, tied pins and whether a fix has taken them."""
import argparse
import re
import sys

SPARE = re.compile(r"spare_(\d+)_([a-z]+)_(\d+)$")
TIE = re.compile(r"spare_\d+_tie_")
TIE_NET = re.compile(r"spare_\d+_low_[ab]$")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COLUMNS = "name,cell,group,x_um,y_um,orientation,ties,state"


def is_spare(name):
    return SPARE.match(name) is not None or TIE.match(name) is not None


def read_spares(path):
    """Spare cells as {name: (cell, x, y, orientation)} in database units, every pin of a spare on a
    net as {name: {pin: net}}, and the units per micron."""
    cells = {}
    pins = {}
    scale = None
    section = None
    ended = set()
    entry = []
    net = None
    head = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                entry += words
                if entry[-1] != ";":
                    continue
                if len(entry) > 2 and entry[0] == "-" and is_spare(entry[1]):
                    place = PLACE.search(" ".join(entry))
                    if not place:
                        raise ValueError(f"{entry[1]} is not placed")
                    cells[entry[1]] = (entry[2], int(place.group(1)), int(place.group(2)), place.group(3))
                entry = []
                continue

            # a net's pins stand ahead of its first property; the wiring is not read
            if words[0] == "-":
                net = words[1]
                head = []
                words = words[2:]
            if head is not None:
                for word in words:
                    if word in ("+", ";"):
                        for inst, pin in PIN.findall(" ".join(head)):
                            if is_spare(inst):
                                pins.setdefault(inst, {})[pin] = net
                        head = None
                        break
                    head.append(word)
    if scale is None or ended != {"COMPONENTS", "NETS"}:
        raise ValueError("no UNITS, or no whole COMPONENTS and NETS sections")
    return cells, pins, scale


def taken(pins, ties):
    """A spare is taken once a pin other than its clock is on a net that is not one of its ties."""
    return any(pin != "CLK" and ties.get(pin) != net for pin, net in pins.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells, pins, scale = read_spares(arguments.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_map: {arguments.def_file}: {error}")
    if not cells:
        sys.exit(f"spare_map: no spare cells in {arguments.def_file}")

    rows = []
    for name, (cell, x, y, orientation) in sorted(cells.items()):
        connected = pins.get(name, {})
        ties = {pin: net for pin, net in connected.items() if TIE_NET.match(net)}
        rows.append((name, cell, name.split("_")[1], x / scale, y / scale, orientation,
                     " ".join(f"{pin}={net}" for pin, net in sorted(ties.items())),
                     "taken" if taken(connected, ties) else "free"))
    with open(arguments.out, "w") as out:
        out.write(COLUMNS + "\n")
        for row in rows:
            out.write("%s,%s,%s,%.3f,%.3f,%s,%s,%s\n" % row)
    free = sum(1 for row in rows if row[-1] == "free")
    print(f"spare_map: {len(rows)} spare cells in {len({row[2] for row in rows})} groups, {len(rows) - free} taken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
