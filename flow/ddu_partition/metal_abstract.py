"""The partition's published abstract for the metal revision: the ECO revision's published
abstract, with every routed shape that the metal fix added laid into its cover as drawn.

The layout tool's cover grows each routed shape and merges shapes that lie close into blocks.
Written anew from the metal revision, it grows each new wire of the fix into a block that can
reach several microns across the gaps where the top already has its own wires and supply drops
over the partition, and the top's unchanged metal then shorts to the partition's cover at the
top's sign-off. The fix keeps its new wires clear of the top's metal on M5 (the top's shapes are
its routing blockages), so the drawn shapes of the new wires meet none of it.

Every shape of the metal revision is then covered: those of the ECO revision by the ECO cover,
and those that the fix added by themselves. The cover still holds the wires that the fix took
away, which makes it larger than the metal that is there, never smaller. The pins must be those
of the ECO revision, since the fix moves no pin; the script fails otherwise.
"""

import argparse
import sys

from abstract_windows import microns, read_macro


def added_shapes(eco_metal, metal):
    """Routed shapes of the metal revision that the ECO revision does not have, per layer."""
    added = {}
    for layer, rects in metal.items():
        before = set(eco_metal.get(layer, []))
        new = sorted(set(rects) - before)
        if new:
            added[layer] = new
    return added


def build(published_text, published_cover, order, obs_span, eco_metal, metal):
    added = added_shapes(eco_metal, metal)
    start, end = obs_span
    lines = ["", "  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        for rect in published_cover[layer] + added.get(layer, []):
            lines.append("     RECT  " + " ".join(microns(value) for value in rect) + " ;")
    for layer in sorted(set(added) - set(order)):
        lines.append(f"    LAYER {layer} ;")
        for rect in added[layer]:
            lines.append("     RECT  " + " ".join(microns(value) for value in rect) + " ;")
    return published_text[:start] + "\n".join(lines) + published_text[end:], added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="the ECO revision's published abstract")
    parser.add_argument("--eco-metal", required=True, help="the ECO revision's routed shapes, without growth")
    parser.add_argument("--metal", required=True, help="the metal revision's routed shapes, without growth")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text, size, _, cover, order, span = read_macro(options.eco)
    _, eco_size, eco_pins, eco_metal, _, _ = read_macro(options.eco_metal)
    _, metal_size, metal_pins, metal, _, _ = read_macro(options.metal)
    if not (size == eco_size == metal_size):
        sys.exit(f"metal abstract: sizes differ: published {size}, ECO {eco_size}, metal {metal_size}")
    if sorted(eco_pins) != sorted(metal_pins):
        changed = sorted(set(eco_pins) ^ set(metal_pins))
        sys.exit(f"metal abstract: the metal revision's pins differ from the ECO revision's: {changed[:5]}")
    if not metal:
        sys.exit("metal abstract: the metal revision has no routed shape")

    out_text, added = build(text, cover, order, span, eco_metal, metal)
    with open(options.out, "w") as out:
        out.write(out_text)
    gone = sum(len(set(eco_metal.get(layer, [])) - set(rects)) for layer, rects in metal.items())
    print("metal abstract: ECO cover kept; shapes added as drawn: "
          + ", ".join(f"{layer} {len(added[layer])}" for layer in sorted(added))
          + f"; {gone} ECO shapes that the fix took away stay under the cover")


if __name__ == "__main__":
    main()
