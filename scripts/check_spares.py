#!/usr/bin/env python3
"""Every spare cell of the base's spare map in a revision's layout, as the map gives it."""
import argparse
import csv
import re
import sys

from spare_map import COLUMNS, read_spares, taken

ASSIGNMENT = re.compile(r"(\S+)\s+(\S+)\s+(\S+)\s+\(-?[\d.]+, -?[\d.]+\)$")
GATES = re.compile(r"(\d+) gates on spares")


def read_map(path):
    """Rows of the map as {name: (cell, x, y, orientation, {pin: net})} in microns."""
    spares = {}
    faults = []
    with open(path, newline="") as handle:
        header = handle.readline().strip()
        if header != COLUMNS:
            return {}, [f"{path}: header is '{header}', not '{COLUMNS}'"]
        for number, row in enumerate(csv.reader(handle), 2):
            try:
                name, cell, _, x, y, orientation, ties, state = row
                tied = dict(item.split("=", 1) for item in ties.split())
                spares[name] = (cell, round(float(x), 3), round(float(y), 3), orientation, tied)
            except ValueError:
                faults.append(f"{path}:{number}: not a row of the map: {','.join(row)}")
                continue
            if state != "free":
                faults.append(f"{path}:{number}: {name} is {state} in the base")
    if not spares and not faults:
        faults.append(f"{path}: no spare cells")
    return spares, faults


def read_used(path):
    """The spares that a metal fix's report assigns to its gates."""
    used = set()
    faults = []
    gates = None
    assignments = 0
    section = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            count = GATES.match(line)
            if count:
                gates = int(count.group(1))
            elif line == "gate assignment":
                section = True
            elif section and not line:
                break
            elif section:
                match = ASSIGNMENT.match(line)
                if not match:
                    faults.append(f"{path}:{number}: not a gate assignment: {line}")
                    continue
                assignments += 1
                if match.group(3) in used:
                    faults.append(f"{path}:{number}: {match.group(3)} is assigned twice")
                else:
                    used.add(match.group(3))
    if not section:
        faults.append(f"{path}: no gate assignment")
    elif gates is None:
        faults.append(f"{path}: no count of gates on spares")
    elif gates != assignments:
        faults.append(f"{path}: {gates} gates on spares, {assignments} assignments read")
    return used, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="the spare map of the base's layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final layout")
    parser.add_argument("--metal-record", help="the report of the metal fix that made the revision")
    arguments = parser.parse_args()

    try:
        spares, faults = read_map(arguments.map)
        used = set()
        if arguments.metal_record:
            used, record_faults = read_used(arguments.metal_record)
            faults += record_faults
        cells, pins, scale = read_spares(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"fault: {error}")
        print("check-spares: FAIL, the check could not read its inputs")
        return 1

    for name in sorted(used - set(spares)):
        faults.append(f"{name}: the metal fix uses it, but the map has no such spare")
    for name, (cell, x, y, orientation, ties) in sorted(spares.items()):
        if name not in cells:
            faults.append(f"{name}: missing from the layout")
            continue
        found_cell, found_x, found_y, found_orientation = cells[name]
        if found_cell != cell:
            faults.append(f"{name}: {found_cell} where the map has {cell}")
        place = (round(found_x / scale, 3), round(found_y / scale, 3), found_orientation)
        if place != (x, y, orientation):
            faults.append(f"{name}: at ({place[0]:.3f}, {place[1]:.3f}) {place[2]} where the map has "
                          f"({x:.3f}, {y:.3f}) {orientation}")
        if name in used:
            continue
        connected = pins.get(name, {})
        for pin, net in sorted(ties.items()):
            if connected.get(pin) != net:
                faults.append(f"{name}/{pin}: on {connected.get(pin, 'no net')} where the map ties it to {net}")
        if taken(connected, ties):
            others = sorted(f"{pin}={net}" for pin, net in connected.items() if pin != "CLK" and ties.get(pin) != net)
            faults.append(f"{name}: connected to {' '.join(others)}, but no fix records it as used")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"check-spares: {len(spares)} spares of the map, {len(used)} used by the metal fix, "
          f"{len(spares) - len(used)} checked for their ties, {len(cells)} spare cells in the layout")
    if faults:
        print(f"check-spares: FAIL, {len(faults)} faults")
        return 1
    print("check-spares: every spare is in place with its cell, and every unused one with its ties")
    return 0


if __name__ == "__main__":
    sys.exit(main())
