#!/usr/bin/env python3
"""Options that name the RTL's registers after the spare flops that a metal fix took for them.

The metal fix's report lists each gate of the patch with its cell and the spare that holds it
('was_high0  SDFHx1  spare_00_dff_1  (12.1, 137.0)'). For each --gate GATE=NET this prints
'--reference-name NET=SPARE', all on one line and unquoted (the caller splits it with globbing
off), so that the equivalence proof pairs the RTL's register NET with the spare flop of GATE by
name. It fails when a gate is not in the report, stands there more than once, or is held by a
cell that is no flop.
"""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(spare_\S+)\s+\(\s*[-\d.]+,\s*[-\d.]+\)\s*$")


def spares(path):
    table = {}
    with open(path) as report:
        for line in report:
            match = ROW.match(line.rstrip("\n"))
            if match:
                table.setdefault(match.group(1), []).append((match.group(2), match.group(3)))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", required=True, help="the metal fix's report")
    parser.add_argument("--gate", action="append", required=True, help="GATE=NET: a flop of the patch and its RTL register")
    parser.add_argument("--flop", default="SDF", help="start of the flop cells' names")
    arguments = parser.parse_args()
    table = spares(arguments.record)
    if not table:
        sys.exit(f"metal_reference_names: {arguments.record} lists no gate on a spare cell")
    options = []
    for item in arguments.gate:
        gate, _, net = item.partition("=")
        if not gate or not net:
            sys.exit(f"metal_reference_names: --gate {item}: GATE=NET is wanted")
        rows = table.get(gate, [])
        if len(rows) != 1:
            sys.exit(f"metal_reference_names: {gate} stands {len(rows)} times in {arguments.record}, not once")
        cell, spare = rows[0]
        if not cell.startswith(arguments.flop):
            sys.exit(f"metal_reference_names: {gate} is held by {cell}, which is no flop")
        options.append(f"--reference-name {net}={spare}")
    print(" ".join(options))


if __name__ == "__main__":
    main()
