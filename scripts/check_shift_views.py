#!/usr/bin/env python3
"""Scan ports of shift Liberty views: every scan_in needs a setup and a hold arc, and every scan_out
a clock-to-output arc. The scan ports that a view must have are those of the func view of the same
level and corner, so a view that lost a port fails as well.
"""

import argparse
import pathlib
import re
import sys

HEADER = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
SCAN = re.compile(r"^scan_(in|out)\[\d+\]$")


class LibertyError(Exception):
    pass


def groups(text, start=0):
    """Groups from start up to the closing brace of the enclosing group, as (kind, name, attributes,
    children), and the position after that brace."""
    found = []
    attributes = {}
    position = start
    while True:
        close = text.find("}", position)
        header = HEADER.search(text, position)
        if close < 0 and header is None:
            return (found, attributes), len(text)
        if header is None or (0 <= close < header.start()):
            for match in ATTRIBUTE.finditer(text, position, close if close >= 0 else len(text)):
                attributes.setdefault(match.group(1), match.group(2).strip())
            return (found, attributes), close + 1
        for match in ATTRIBUTE.finditer(text, position, header.start()):
            attributes.setdefault(match.group(1), match.group(2).strip())
        (children, inner), position = groups(text, header.end())
        found.append((header.group(1), header.group(2).strip(), inner, children))


def scan_pins(path):
    """{pin: set of timing types} of the scan ports of the view's one cell."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(errors="replace"), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    (top, _), _ = groups(text)
    libraries = [group for group in top if group[0] == "library"]
    if len(libraries) != 1:
        raise LibertyError("%d library groups" % len(libraries))
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError("%d cells, where a view has one" % len(cells))

    pins = {}

    def arcs(group):
        return {child[2].get("timing_type", "combinational") for child in group[3] if child[0] == "timing"}

    for group in cells[0][3]:
        if group[0] == "pin" and SCAN.match(group[1]):
            pins[group[1]] = arcs(group)
        elif group[0] == "bus":
            shared = arcs(group)
            for child in group[3]:
                if child[0] == "pin" and SCAN.match(child[1]):
                    pins[child[1]] = shared | arcs(child)
    return pins


def check(view, reference):
    faults = []
    try:
        pins = scan_pins(view)
        expected = set(scan_pins(reference))
    except (OSError, LibertyError, RecursionError) as error:
        return ["%s: cannot read: %s" % (view, error)], None
    if not expected:
        return ["%s: the func view %s has no scan port" % (view, reference)], None
    for name in sorted(expected - set(pins)):
        faults.append("%s: %s is missing" % (view, name))
    inputs = outputs = 0
    for name, types in sorted(pins.items()):
        if name.startswith("scan_in"):
            lacking = [kind for kind in ("setup", "hold") if not types & {kind + "_rising", kind + "_falling"}]
            if lacking:
                faults.append("%s: %s has no %s arc" % (view, name, " and no ".join(lacking)))
            else:
                inputs += 1
        else:
            if not types & {"rising_edge", "falling_edge"}:
                faults.append("%s: %s has no clock-to-output arc" % (view, name))
            else:
                outputs += 1
    wanted = sum(1 for name in expected if name.startswith("scan_in"))
    return faults, (inputs, wanted, outputs, len(expected) - wanted)


def main():
    parser = argparse.ArgumentParser(description="Check the scan ports of shift Liberty views.")
    parser.add_argument("--view", action="append", required=True, metavar="SHIFT=FUNC",
                        help="a shift view and the func view of the same level and corner")
    arguments = parser.parse_args()
    faults = []
    for item in arguments.view:
        view, _, reference = item.partition("=")
        found, counts = check(view, reference)
        faults += found
        if counts:
            print("%s: %d of %d scan_in with setup and hold, %d of %d scan_out with clock-to-output"
                  % (view, *counts))
    for fault in faults:
        print("fault: %s" % fault)
    print("shift views: %s" % ("FAIL, %d faults" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
