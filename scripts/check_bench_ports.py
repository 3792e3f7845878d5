#!/usr/bin/env python3
"""Port connections of a bench against the design's port widths.

The benches are built with the linter's width warnings off, since their own arithmetic
mixes 32- and 64-bit integers on purpose. A port of the design connected to a signal
of another width is a fault of the bench, though: a scan bus declared narrower than
the design's passed unnoticed once. This check runs the linter on one bench with the
width warnings on, and fails on every warning about a port connection's width and on
every port left unconnected. It also fails when the linter cannot run or stops with
an error, so that a silent linter never passes.

    check_bench_ports.py --top ddu_top_tb FILES...
"""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile

PORT_WARNING = re.compile(r"^%Warning-(WIDTHEXPAND|WIDTHTRUNC|PINMISSING|PINCONNECTEMPTY): (.*)$")
PORT_TEXT = re.compile(r"port connection|has missing pin|not connected|connected to empty")


def main():
    parser = argparse.ArgumentParser(description="port widths of a bench")
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if shutil.which(args.verilator) is None:
        print("FAIL bench ports: %s not found" % args.verilator)
        return 1
    with tempfile.TemporaryDirectory() as work:
        command = [args.verilator, "--lint-only", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wwarn-WIDTHEXPAND", "-Wwarn-WIDTHTRUNC",
                   "-Wwarn-PINMISSING", "-Wwarn-PINCONNECTEMPTY", "--top-module", args.top, "-Mdir", work]
        result = subprocess.run(command + args.files, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    faults = []
    errors = []
    for line in result.stdout.splitlines():
        match = PORT_WARNING.match(line)
        if match and PORT_TEXT.search(match.group(2)):
            faults.append(line)
        elif line.startswith("%Error"):
            errors.append(line)
    if errors or result.returncode != 0:
        print("FAIL bench ports of %s: the linter stopped (exit %d)" % (args.top, result.returncode))
        for line in errors[:10]:
            print("  " + line)
        return 1
    if faults:
        print("FAIL bench ports of %s: %d port connections differ from the design" % (args.top, len(faults)))
        for line in faults[:20]:
            print("  " + line)
        return 1
    print("PASS bench ports of %s: every port connection has the design's width" % args.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
