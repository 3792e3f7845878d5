#!/usr/bin/env python3
"""The top's worst setup paths, ECO revision against metal revision, stage by stage."""
import argparse
import collections
import re
import sys

from metal_changes import read_def

# two parallel wires on one layer run beside each other within this many tracks
NEIGHBOUR_TRACKS = 2

Row = collections.namedtuple("Row", "side index pin arrival edge net cell direction pin_load wire_load")
Path = collections.namedtuple("Path", "end start slack launch capture arrival credit setup rows")


class Fault(Exception):
    pass


def read_paths(file_name):
    """{(kind, endpoint): Path} of one run's session file."""
    heads = {}
    rows = collections.defaultdict(list)
    run = None
    with open(file_name) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "path" and len(fields) == 11:
                    run = fields[1]
                    heads[(fields[2], fields[3])] = [fields[3], fields[4]] + [float(v) for v in fields[5:]]
                elif fields[0] in ("launch", "data", "capture") and len(fields) == 13:
                    side, run, kind, end, index, pin, arrival, edge, net, cell, direction, pin_load, wire_load = fields
                    rows[(kind, end)].append(Row(side, int(index), pin, float(arrival), edge, net, cell, direction,
                                                 None if pin_load == "-" else float(pin_load),
                                                 None if wire_load == "-" else float(wire_load)))
                else:
                    raise ValueError
            except ValueError:
                raise Fault(f"{file_name}:{number}: unreadable line: {line.strip()[:80]}")
    if not heads:
        raise Fault(f"{file_name} holds no path")
    paths = {}
    for key, head in heads.items():
        if not rows[key]:
            raise Fault(f"{file_name}: the path to {key[1]} has no pins")
        paths[key] = Path(*head, rows=rows[key])
    return run, paths


def stages(path, side):
    """Each driver of one side of a path: (pin, cell, net, cell delay, wire delay, pin load, wire load)."""
    # the data side's first stage takes its clock-to-output delay from the launch side's last pin
    rows = [row for row in path.rows if row.side in (("launch", "data") if side == "data" else (side,))]
    found = []
    for index, row in enumerate(rows):
        if row.side != side or not (row.direction == "output" or row.cell == "port"):
            continue
        before = rows[index - 1] if index else None
        after = rows[index + 1] if index + 1 < len(rows) else None
        cell_delay = row.arrival - before.arrival if before and before.direction == "input" else 0.0
        wire_delay = after.arrival - row.arrival if after else 0.0
        found.append((row.pin, row.cell, row.net, cell_delay, wire_delay, row.pin_load, row.wire_load))
    return found


def spef_name(text):
    return text.replace("\\", "")


def read_spef(file_name, wanted):
    """{net: (total, coupling, {partner net: coupling})} in fF for the nets wanted."""
    names = {}
    pin_nets = {}
    couplings = {}
    totals = {}
    scale = None
    net = None
    section = None
    with open(file_name) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = spef_name(names.get(words[1], words[1]))
                totals[net] = float(words[2])
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "names" and re.match(r"\*\d+\s+\S", line):
                key, value = line.split(maxsplit=1)
                names[key] = value.strip()
            elif line.startswith("*") and line[1:2].isalpha():
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                node = line.split()[1]
                pin_nets[node] = net
            elif section == "cap" and net in wanted:
                words = line.split()
                if len(words) == 4:
                    couplings.setdefault(net, []).append((words[1], words[2], float(words[3])))
    if scale is None:
        raise Fault(f"{file_name} has no *C_UNIT")
    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        key = node.split(":")[0]
        return spef_name(names.get(key, key))

    # a coupling capacitor is listed under both of its nets, either node first
    found = {}
    for net in wanted:
        if net not in totals:
            raise Fault(f"{file_name} has no net {net}")
        partners = collections.Counter()
        for first, second, value in couplings.get(net, []):
            other = net_of(second) if net_of(first) == net else net_of(first)
            if other != net:
                partners[other] += value * scale
        found[net] = (totals[net] * scale, sum(partners.values()), partners)
    return found


def track_pitches(def_name):
    """{(layer, axis): pitch} from the DEF's TRACKS, axis Y for horizontal tracks."""
    coordinates = collections.defaultdict(set)
    with open(def_name) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, start, count, step, layer = match.groups()
                for index in range(min(int(count), 40)):
                    coordinates[(layer, axis)].add(int(start) + index * int(step))
    pitches = {}
    for key, values in coordinates.items():
        values = sorted(values)
        gaps = [b - a for a, b in zip(values, values[1:]) if b > a]
        if gaps:
            pitches[key] = min(gaps)
    if not pitches:
        raise Fault(f"{def_name} has no TRACKS")
    return pitches


def segments(wiring):
    """The wire pieces of a DEF net's routing as (layer, x1, y1, x2, y2), vias and patches left out."""
    found = []
    for piece in re.split(r"\bNEW\b", wiring):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) != (x2, y2):
                found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def neighbours(net_segments, other_segments, pitches):
    """{(other net, layer): (parallel run, nearest distance in tracks)} beside the net's wires."""
    bins = collections.defaultdict(list)
    size = 5000
    for other, pieces in other_segments.items():
        for layer, x1, y1, x2, y2 in pieces:
            for bx in range(x1 // size - 1, x2 // size + 2):
                for by in range(y1 // size - 1, y2 // size + 2):
                    bins[(layer, bx, by)].append((other, x1, y1, x2, y2))
    found = {}
    for layer, x1, y1, x2, y2 in net_segments:
        horizontal = y1 == y2
        pitch = pitches.get((layer, "Y" if horizontal else "X"))
        if not pitch:
            continue
        seen = set()
        for bx in range(x1 // size, x2 // size + 1):
            for by in range(y1 // size, y2 // size + 1):
                for other, ox1, oy1, ox2, oy2 in bins.get((layer, bx, by), ()):
                    if (other, ox1, oy1, ox2, oy2) in seen or (oy1 == oy2) != horizontal:
                        continue
                    seen.add((other, ox1, oy1, ox2, oy2))
                    if horizontal:
                        run = min(x2, ox2) - max(x1, ox1)
                        distance = abs(oy1 - y1)
                    else:
                        run = min(y2, oy2) - max(y1, oy1)
                        distance = abs(ox1 - x1)
                    if run <= 0 or distance == 0 or distance > NEIGHBOUR_TRACKS * pitch:
                        continue
                    total, nearest = found.get((other, layer), (0, None))
                    tracks = distance / pitch
                    found[(other, layer)] = (total + run, tracks if nearest is None else min(nearest, tracks))
    return found


def compare(arguments):
    eco_run, eco = read_paths(arguments.paths[0])
    metal_run, metal = read_paths(arguments.paths[1])
    ends = [end for kind, end in metal if kind == "worst"]
    for end in ends:
        if ("same", end) not in eco or ("worst", end) not in eco:
            raise Fault(f"{arguments.paths[0]} lacks the endpoint {end}")

    wanted = set()
    for paths in (eco, metal):
        for path in paths.values():
            wanted.update(row.net for row in path.rows if row.net != "-")
    eco_caps = read_spef(arguments.spef[0], wanted)
    metal_caps = read_spef(arguments.spef[1], wanted)

    # the nets that the fix routed again: new, or with other wiring than in the ECO revision
    _, eco_nets = read_def(arguments.def_files[0])
    _, metal_nets = read_def(arguments.def_files[1])
    rerouted = sorted(name for name, net in metal_nets.items()
                      if name not in eco_nets or eco_nets[name][1] != net[1])
    if not rerouted:
        raise Fault("no net differs between the two DEFs")
    pitches = track_pitches(arguments.def_files[1])
    rerouted_segments = {name: segments(metal_nets[name][1]) for name in rerouted}
    beside = {}
    for net in wanted:
        if net in metal_nets and net not in rerouted_segments:
            beside[net] = neighbours(segments(metal_nets[net][1]), rerouted_segments, pitches)
    rerouted_set = set(rerouted)

    def rerouted_coupling(net):
        return sum(value for other, value in metal_caps[net][2].items() if other in rerouted_set)

    def beside_text(net):
        pairs = sorted(beside.get(net, {}).items(), key=lambda item: -item[1][0])
        return " ".join(f"{other}@{layer}:{run / 1000:.1f}um/{tracks:.1f}t" for (other, layer), (run, tracks) in pairs)

    lines = [
        f"setup at SS, {eco_run} against {metal_run}, {len(ends)} worst endpoints of {metal_run}",
        f"{len(rerouted)} nets rerouted by the fix; neighbours within {NEIGHBOUR_TRACKS} tracks on one layer",
        "",
        "endpoints: slack of the same pins, launch and capture clock, credit (uncertainty and reconvergence),"
        " setup, cells and wires of the data path (ps); d = metal - ECO",
        f"{'endpoint':44} {'launch':40} {'eco':>7} {'metal':>7} {'d':>6} {'eco worst':>9}"
        f" {'d launch':>8} {'d capture':>9} {'d credit':>8} {'d setup':>7} {'d cells':>7} {'d wires':>7}",
    ]
    summary = collections.Counter()
    for end in ends:
        before = eco[("same", end)]
        after = metal[("worst", end)]
        cells = {}
        wires = {}
        for name, path in (("eco", before), ("metal", after)):
            data = stages(path, "data")
            cells[name] = sum(stage[3] for stage in data)
            wires[name] = sum(stage[4] for stage in data)
        parts = {
            "launch": after.launch - before.launch,
            "capture": after.capture - before.capture,
            "credit": after.credit - before.credit,
            "setup": after.setup - before.setup,
            "cells": cells["metal"] - cells["eco"],
            "wires": wires["metal"] - wires["eco"],
        }
        change = after.slack - before.slack
        rebuilt = parts["capture"] + parts["credit"] - parts["setup"] - parts["launch"] - parts["cells"] - parts["wires"]
        if abs(rebuilt - change) > 0.01:
            raise Fault(f"{end}: the parts of the slack change add up to {rebuilt:.4f} ps, not {change:.4f} ps")
        summary.update(parts)
        summary["slack"] += change
        lines.append(f"{end:44} {after.start:40} {before.slack:7.2f} {after.slack:7.2f} {change:6.2f}"
                     f" {eco[('worst', end)].slack:9.2f} {parts['launch']:8.2f} {parts['capture']:9.2f}"
                     f" {parts['credit']:8.2f} {parts['setup']:7.2f} {parts['cells']:7.2f} {parts['wires']:7.2f}")
    lines.append(f"{'mean':44} {'':40} {'':7} {'':7} {summary['slack'] / len(ends):6.2f} {'':9}"
                 + "".join(f" {summary[part] / len(ends):{width}.2f}" for part, width in
                           (("launch", 8), ("capture", 9), ("credit", 8), ("setup", 7), ("cells", 7), ("wires", 7))))

    # every stage of every compared path, clock and data, by its driver
    header = (f"{'driver':44} {'cell':22} {'net':24} {'cell eco':>8} {'metal':>7} {'wire eco':>8} {'metal':>7}"
              f" {'C eco':>7} {'metal':>7} {'Cc eco':>7} {'metal':>7} {'Cc fix':>7}  rerouted nets beside (um, tracks)")

    def stage_lines(side, path_before, path_after):
        before = {stage[0]: stage for stage in stages(path_before, side)}
        found = []
        for pin, cell, net, cell_delay, wire_delay, _, _ in stages(path_after, side):
            if pin not in before:
                raise Fault(f"{path_after.end}: {pin} is on the {side} side of {metal_run} alone")
            old = before[pin]
            total_before, coupling_before, _ = eco_caps.get(old[2], (0.0, 0.0, {}))
            total_after, coupling_after, _ = metal_caps.get(net, (0.0, 0.0, {}))
            found.append(f"{pin:44} {cell:22} {net:24} {old[3]:8.2f} {cell_delay:7.2f} {old[4]:8.2f} {wire_delay:7.2f}"
                         f" {total_before:7.3f} {total_after:7.3f} {coupling_before:7.3f} {coupling_after:7.3f}"
                         f" {rerouted_coupling(net) if net in metal_caps else 0.0:7.3f}  {beside_text(net)}")
        return found

    detail = []
    for end in ends:
        before = eco[("same", end)]
        after = metal[("worst", end)]
        detail += ["", f"{end} from {after.start}: slack {before.slack:.2f} to {after.slack:.2f} ps", header]
        for side in ("launch", "data", "capture"):
            detail.append(f"-- {side}")
            detail += stage_lines(side, before, after)

    # nets of these paths that a rerouted net runs beside or couples to
    touched_lines = []
    roles = {}
    for end in ends:
        for row in metal[("worst", end)].rows:
            if row.net != "-" and row.direction == "output":
                roles.setdefault(row.net, set()).add("data" if row.side == "data" else "clock")
    for net in sorted(roles, key=lambda name: -(metal_caps[name][0] - eco_caps[name][0])):
        coupling = rerouted_coupling(net)
        if not coupling and not beside.get(net):
            continue
        touched_lines.append(f"{net:24} {'/'.join(sorted(roles[net])):11} {eco_caps[net][0]:7.3f} {metal_caps[net][0]:7.3f}"
                             f" {metal_caps[net][0] - eco_caps[net][0]:7.3f} {coupling:7.3f}  {beside_text(net)}")
    lines += ["", "nets of these paths beside rerouted nets: total C in ECO and metal, change, coupling to rerouted"
              " nets (fF)", f"{'net':24} {'role':11} {'C eco':>7} {'metal':>7} {'d':>7} {'Cc fix':>7}  rerouted nets beside"]
    lines += touched_lines or ["none"]
    detail = ["stages: cell and wire delay (ps), total and coupling C of the driven net (fF), Cc fix the part"
              " coupled to rerouted nets"] + detail
    return lines, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs=2, required=True, metavar=("ECO", "METAL"))
    parser.add_argument("--spef", nargs=2, required=True, metavar=("ECO", "METAL"))
    parser.add_argument("--def", dest="def_files", nargs=2, required=True, metavar=("ECO", "METAL"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines, detail = compare(arguments)
    except (Fault, OSError) as error:
        print(f"fault: {error}")
        return 1
    with open(f"{arguments.out}/report.txt", "w") as report:
        report.write("\n".join(lines + [""] + detail) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
