#!/usr/bin/env python3
"""Worst setup and hold of delivered views, timed again, against the sign-off run's report.

Each session log comes from flow/handoff/retime.tcl and ends with the exit code of the timer. A
session passes when it ran to the end and both of its figures are within the tolerance of the
report's setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns.
"""

import argparse
import json
import pathlib
import re
import sys

WORST = re.compile(r"^worst (setup|hold) (-?\d+(?:\.\d+)?) ps, (.+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare delivered timing with sign-off's report.")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--session", action="append", required=True, metavar="MODE.CORNER=LOG",
                        help="log of one session, with sign-off's name of the corner")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference, ps")
    return parser.parse_args()


def read_session(path):
    """The session's worst figures and paths, or a fault."""
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        return None, "no log: %s" % error
    ends = [line for line in lines if line.startswith("exit ")]
    if not ends:
        return None, "the log has no exit code"
    if ends[-1] != "exit 0":
        faults = [line for line in lines if line.startswith(("fault:", "Error", "[ERROR"))]
        return None, "the timer ended with %s%s" % (ends[-1][5:], ": " + faults[0] if faults else "")
    found = {}
    for line in lines:
        match = WORST.match(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), match.group(3))
    missing = [check for check in ("setup", "hold") if check not in found]
    if missing:
        return None, "the log gives no worst %s" % " or ".join(missing)
    return found, None


def main():
    arguments = parse_arguments()
    try:
        report = json.loads(pathlib.Path(arguments.report).read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        print("fault: cannot read the figures of %s: %s" % (arguments.report, error))
        print("handoff timing: FAIL")
        return 1

    print("sign-off run %s (%s)" % (report.get("name", "?"), arguments.report))
    print("%-10s %-6s %10s %10s %8s  %s" % ("session", "check", "delivered", "sign-off", "diff", "worst path, delivered"))
    faults = []
    for item in arguments.session:
        session, _, log = item.partition("=")
        mode, _, corner = session.partition(".")
        found, fault = read_session(log)
        if fault:
            faults.append("%s %s: %s (%s)" % (mode, corner, fault, log))
            continue
        for check in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if not isinstance(figures.get(key), (int, float)):
                faults.append("%s %s: the report has no figure %s" % (mode, corner, key))
                continue
            signed = figures[key] * 1000
            delivered, path = found[check]
            difference = delivered - signed
            print("%-10s %-6s %10.3f %10.3f %+8.3f  %s" % (session, check, delivered, signed, difference, path))
            if abs(difference) > arguments.tolerance:
                faults.append("%s %s: worst %s %.3f ps differs from sign-off's %.3f ps by %+.3f ps"
                              % (mode, corner, check, delivered, signed, difference))
    for fault in faults:
        print("fault: %s" % fault)
    print("handoff timing: %s" % ("FAIL, %d faults" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
