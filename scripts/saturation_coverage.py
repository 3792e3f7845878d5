#!/usr/bin/env python3
"""Coverage of the saturating counters' logic by the deposit benches.

The logic stands between the generate branch gen_saturate and its else branch gen_wrap of
each listed source. Every line, branch and toggle point that Verilator recorded there, in
any of the given coverage files, must have been reached, so every bit of top_was_high,
counter_fell and counter_saturated has risen and fallen. The check fails when a point was
not reached, when a source has no such branch, or when no line or no toggle point falls
inside it.

    saturation_coverage.py --source rtl/partition/ddu_partition.sv --data a.dat [--data b.dat]
"""

import argparse
import re
import sys

START = re.compile(r"if \(SATURATE\) begin : gen_saturate")
END = re.compile(r"end else begin : gen_wrap")
POINT = re.compile(r"^C '(.*)' (\d+)$")
KINDS = ("line", "branch", "toggle")


def saturate_lines(path):
    with open(path) as source:
        lines = source.read().splitlines()
    starts = [n for n, line in enumerate(lines, 1) if START.search(line)]
    ends = [n for n, line in enumerate(lines, 1) if END.search(line)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] <= starts[0]:
        return None
    return starts[0], ends[0]


def read_points(paths):
    points = {}
    for path in paths:
        with open(path, errors="replace") as data:
            for line in data:
                match = POINT.match(line.strip())
                if not match:
                    continue
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
                if fields.get("t") not in KINDS:
                    continue
                key = (fields.get("f"), int(fields.get("l", 0)), fields.get("t"), fields.get("o"), fields.get("h"))
                points[key] = points.get(key, 0) + int(match.group(2))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", action="append", required=True)
    parser.add_argument("--data", action="append", required=True)
    args = parser.parse_args()

    try:
        points = read_points(args.data)
    except OSError as error:
        print("FAIL saturation coverage: %s" % error)
        return 1

    failed = False
    for source in args.source:
        span = saturate_lines(source)
        if span is None:
            print("FAIL saturation coverage: %s has no single gen_saturate branch" % source)
            failed = True
            continue
        inside = {key: count for key, count in points.items()
                  if key[0] == source and span[0] <= key[1] <= span[1]}
        missed = sorted(key for key, count in inside.items() if count == 0)
        kinds = {key[2] for key in inside}
        if "line" not in kinds or "toggle" not in kinds:
            print("FAIL saturation coverage: no line or no toggle point recorded in %s lines %d to %d"
                  % (source, span[0], span[1]))
            failed = True
        elif missed:
            for key in missed:
                print("FAIL saturation coverage: %s line %d, %s %s not reached in %s" % (source, key[1], key[2],
                                                                                      key[3], key[4]))
            failed = True
        else:
            print("PASS saturation coverage: %s lines %d to %d, %d points reached (%d toggles)"
                  % (source, span[0], span[1], len(inside), sum(key[2] == "toggle" for key in inside)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
