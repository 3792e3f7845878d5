#!/usr/bin/env python3
import argparse
import csv
import sys

from def_layout import DefError, read_def, unescaped

EDGES = ("north", "east", "south", "west")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF as CSV, edge by edge in stack order.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def edge_of(box, die):
    """The die edge that a pin's shape touches, and its centre along that edge."""
    x1, y1, x2, y2 = box
    touches = {"north": y2 >= die[3], "east": x2 >= die[2], "south": y1 <= die[1], "west": x1 <= die[0]}
    edges = [edge for edge in EDGES if touches[edge]]
    if len(edges) != 1:
        return None, None
    along = (x1 + x2) / 2 if edges[0] in ("north", "south") else (y1 + y2) / 2
    return edges[0], along


def main():
    arguments = parse_arguments()
    try:
        layout = read_def(arguments.def_file, ("PINS",))
    except DefError as error:
        print("pin-order: %s" % error)
        return 1

    rows = []
    for pin in layout.pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.status is None or not pin.shapes:
            print("pin-order: pin %s has no placed shape" % unescaped(pin.name))
            return 1
        layer, box = pin.placed_shapes()[0]
        edge, along = edge_of(box, layout.die)
        if edge is None:
            print("pin-order: pin %s lies on no single edge of the die" % unescaped(pin.name))
            return 1
        rows.append((EDGES.index(edge), along, layer, pin, box))
    if not rows:
        print("pin-order: %s has no signal pins" % arguments.def_file)
        return 1

    # north and south from west to east, east and west from south to north
    rows.sort(key=lambda row: row[:3])
    units = layout.units
    counts = dict.fromkeys(EDGES, 0)
    with open(arguments.out, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["edge", "order", "pin", "direction", "layer", "position_um", "x_um", "y_um", "width_um",
                         "height_um"])
        for edge_index, along, layer, pin, box in rows:
            edge = EDGES[edge_index]
            counts[edge] += 1
            writer.writerow([edge, counts[edge], unescaped(pin.name), (pin.direction or "").lower(), layer,
                             "%g" % (along / units), "%g" % ((box[0] + box[2]) / 2 / units),
                             "%g" % ((box[1] + box[3]) / 2 / units), "%g" % ((box[2] - box[0]) / units),
                             "%g" % ((box[3] - box[1]) / units)])
    print("pin-order: %d signal pins (%s) in %s" % (len(rows), ", ".join("%s %d" % (edge, counts[edge])
                                                                        for edge in EDGES), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
