"""The partition's published abstract: the layout tool's abstract with the pin layer's cover cut
back around the edge pins to the partition's own routed metal.

The tool's abstract covers each pin edge with one band on the pin layer and grows the wires
behind the pins into wide blocks that end a spacing short of some pins. A router then sees wide
metal where there is none and marks the wires that reach those pins. Within a window around each
edge pin the cover is replaced by the shapes of the routed partition, so every real wire and
strap there stays covered, and the cover elsewhere is kept as written. Both files come from the
same routed partition as its GDS, so the top's router and its checks keep spacing to metal that
is really there. The windows reach 0.1 um beside a pin, past the 0.072 um that a wide shape
needs, and 0.3 um in from the edge, past the pins' own stubs, so that the top's wires meet the
pins without running inside the partition.
"""

import argparse
import re


def read_macro(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        if "USE POWER" in match.group(2) or "USE GROUND" in match.group(2):
            continue
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((match.group(1), layer, tuple(float(value) for value in words[1:5])))
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    cover = {}
    order = []
    layer = None
    for line in text[start:end].splitlines()[2:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            order.append(layer)
            cover[layer] = []
        elif words[:1] == ["RECT"]:
            cover[layer].append(tuple(float(value) for value in words[1:5]))
    return text, (width, height), pins, cover, order, (start, end)


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, window):
    if not overlaps(rect, window):
        return [rect]
    x0, y0, x1, y1 = rect
    wx0, wy0, wx1, wy1 = window
    pieces = []
    if y0 < wy0:
        pieces.append((x0, y0, x1, wy0))
    if wy1 < y1:
        pieces.append((x0, wy1, x1, y1))
    low, high = max(y0, wy0), min(y1, wy1)
    if x0 < wx0:
        pieces.append((x0, low, wx0, high))
    if wx1 < x1:
        pieces.append((wx1, low, x1, high))
    return pieces


def reaches_inner_edge(piece, window, height, clearance=0.05):
    if window[1] <= 0.0:
        return piece[3] > window[3] - clearance
    return window[3] >= height and piece[1] < window[1] + clearance


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cover", required=True, help="the layout tool's abstract of the routed partition")
    parser.add_argument("--metal", required=True, help="abstract of the routed partition without growth")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--depth", type=float, default=0.3, help="window depth from the edge, um")
    parser.add_argument("--margin", type=float, default=0.1, help="window beyond each side of a pin, um")
    options = parser.parse_args()

    text, (width, height), pins, cover, order, (start, end) = read_macro(options.cover)
    _, size, _, metal, _, _ = read_macro(options.metal)
    if size != (width, height):
        raise SystemExit(f"the metal abstract is {size[0]} x {size[1]} um, the cover {width} x {height} um")

    # windows around the pins on the north and south edges
    windows = []
    for _, layer, (x0, y0, x1, y1) in pins:
        if layer != options.layer:
            continue
        if y0 <= 0.0:
            windows.append((x0 - options.margin, 0.0, x1 + options.margin, options.depth))
        elif y1 >= height:
            windows.append((x0 - options.margin, height - options.depth, x1 + options.margin, height))
    if not windows:
        raise SystemExit(f"no {options.layer} pin on the north or south edge")

    kept = cover[options.layer]
    for window in windows:
        kept = [piece for rect in kept for piece in subtract(rect, window)]
    # A routed shape that touches a pin is that pin's own net, so it joins the pin, not the cover.
    # Where it runs on to within 0.05 um of the window's inner edge, a top wire that ends with it
    # would have the cover inside its end-of-line keep-out (0.031 um), so that piece is left open.
    pin_rects = [(name, rect) for name, layer, rect in pins if layer == options.layer]
    shapes = set()
    grown = {}
    for rect in metal.get(options.layer, []):
        for window in windows:
            if not overlaps(rect, window):
                continue
            piece = clip(rect, window)
            owners = [(name, pin) for name, pin in pin_rects if touches(piece, pin)]
            if not owners:
                shapes.add(piece)
            elif all(piece != pin for _, pin in owners) and not reaches_inner_edge(piece, window, height):
                grown.setdefault(owners[0][0], set()).add(piece)
    cover[options.layer] = kept + sorted(shapes)

    for name, pieces in grown.items():
        match = re.search(r"^  PIN %s\n.*?\n      LAYER %s ;\n" % (re.escape(name), options.layer), text, re.S | re.M)
        extra = "".join("        RECT  " + " ".join(microns(value) for value in rect) + " ;\n" for rect in sorted(pieces))
        text = text[:match.end()] + extra + text[match.end():]
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)

    lines = ["", "  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        for rect in cover[layer]:
            lines.append("     RECT  " + " ".join(microns(value) for value in rect) + " ;")
    with open(options.out, "w") as out:
        out.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"{len(windows)} pin windows on {options.layer}: {len(kept)} cover pieces kept, {len(shapes)} routed shapes "
          f"added, {sum(len(pieces) for pieces in grown.values())} wire ends joined to {len(grown)} pins")


if __name__ == "__main__":
    main()
