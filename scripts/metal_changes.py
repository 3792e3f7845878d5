#!/usr/bin/env python3
"""What a metal-only change did to a routed DEF: cells, nets, wiring by layer."""
import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"metal_changes: {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = (words[2],) + (place.groups()[1:] if place else ("unplaced",))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"metal_changes: {path} has no NETS section")
    for entry in re.split(r";\s*\n", section.group(1)):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)
        head, wiring = parts[0], (parts[1] if len(parts) > 1 else "")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        layers = {}
        for segment in re.split(r"\bNEW\b", wiring):
            words = segment.split()
            if words:
                layers[words[0]] = layers.get(words[0], 0) + 1
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", segment):
                if via != "RECT":
                    layers[via] = layers.get(via, 0) + 1
        nets[name] = (pins, " ".join(wiring.split()), layers)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells_before, nets_before = read_def(arguments.before)
    cells_after, nets_after = read_def(arguments.after)
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    changed = sorted(name for name in set(cells_before) & set(cells_after)
                     if cells_before[name] != cells_after[name])

    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    rewired = sorted(name for name in set(nets_before) & set(nets_after)
                     if nets_before[name][0] != nets_after[name][0])
    rerouted = sorted(name for name in set(nets_before) & set(nets_after)
                      if nets_before[name][1] != nets_after[name][1])
    untouched_rerouted = [name for name in rerouted if name not in rewired]

    layers = {}
    for name in rerouted + new_nets:
        before = nets_before.get(name, ((), "", {}))[2]
        after = nets_after[name][2]
        for layer in set(before) | set(after):
            if before.get(layer, 0) != after.get(layer, 0):
                layers[layer] = layers.get(layer, 0) + 1

    lines = [
        f"cells added {len(added)}, removed {len(removed)}, moved, turned or resized {len(changed)}",
        f"nets new {len(new_nets)}, gone {len(gone_nets)}, with changed pins {len(rewired)}",
        f"nets with changed wiring {len(rerouted)} of {len(nets_before)}, "
        f"{len(untouched_rerouted)} of them with their pins unchanged",
        "layers and vias with changed shapes, by nets: "
        + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
    ]
    if untouched_rerouted:
        lines.append("rerouted with unchanged pins: " + " ".join(untouched_rerouted[:20])
                     + (" ..." if len(untouched_rerouted) > 20 else ""))
    faults = []
    if added or removed or changed:
        faults.append("cells changed: " + " ".join((added + removed + changed)[:10]))
    if gone_nets:
        faults.append("nets gone: " + " ".join(gone_nets[:10]))
    if untouched_rerouted:
        faults.append(f"{len(untouched_rerouted)} nets that the change does not touch were routed again")
    for fault in faults:
        lines.append("FAIL " + fault)
    lines.append("metal-only change: " + ("FAIL" if faults else "PASS"))
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
