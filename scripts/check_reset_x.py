#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

TOP_OUTPUTS = r"(s_axis_tready|uk\d_valid|im\d_valid|ring_in_ready|ring_out_valid)"
PARTITION_OUTPUTS = r"partition (uk_valid|im_valid|credit|drained)"

# every reset at the minimum length of the interface specification, then two runs that the bench must
# catch: a core reset of 3 cycles, shorter than the 6 that the core needs, and a partition that is never
# reset, so that a silent simulator or a blind bench shows up as a failure
CASES = [
    ("minimum resets", [], None),
    ("core reset of 3 cycles", ["+core_reset_cycles=3"], TOP_OUTPUTS),
    ("partition never reset", ["+partition_reset_cycles=0"], PARTITION_OUTPUTS),
]


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


def error_lines(text, count=6):
    lines = [line.strip() for line in text.splitlines() if re.search(r"error|fail", line, re.I)]
    unique = []
    for line in lines:
        if line not in unique:
            unique.append(line)
    return unique[:count]


def main():
    parser = argparse.ArgumentParser(description="four-state power-up and reset of both levels")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench; plusargs are appended")
    parser.add_argument("--files", required=True, help="file list of the RTL, models and bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.files) as listing:
        missing = [path for path in listing.read().split() if not os.path.isfile(path)]
    if missing:
        print("FAIL sources: missing %s" % ", ".join(missing))
        return 1

    failed = []
    for name, plusargs, caught in CASES:
        log_path = os.path.join(args.out, re.sub(r"\W+", "_", name) + ".log")
        try:
            status, text = run(shlex.split(args.simulator) + plusargs, log_path)
        except OSError as error:
            print("FAIL %s: the simulator did not start: %s" % (name, error))
            failed.append(name)
            continue
        passed = re.search(r"^X CHECK PASS: (.*)$", text, re.M)
        unknown = re.findall(r"(%s|%s) is [01xz]+ at ([\d.]+ ns)" % (TOP_OUTPUTS, PARTITION_OUTPUTS), text)
        if caught is None:
            if passed and status == 0:
                print("PASS %s: %s (%s)" % (name, passed.group(1), log_path))
                continue
            if passed:
                print("FAIL %s: every control output known (%s), but the run ended with status %d; first errors "
                      "in %s:" % (name, passed.group(1), status, log_path))
            elif unknown:
                print("FAIL %s: %s, see %s" % (name, "; ".join("%s unknown at %s" % (item[0], item[-1])
                                                             for item in unknown[:6]), log_path))
            else:
                print("FAIL %s: no verdict from the bench (status %d), see %s" % (name, status, log_path))
            for line in error_lines(text):
                print("    %s" % line)
            failed.append(name)
        else:
            hits = [item for item in unknown if re.fullmatch(caught, item[0])]
            if hits and status != 0 and not passed:
                print("PASS %s: caught as expected, %s unknown at %s" % (name, hits[0][0], hits[0][-1]))
            else:
                print("FAIL %s: the bench should have found an unknown output here (status %d), see %s"
                      % (name, status, log_path))
                failed.append(name)

    if failed:
        print("reset X check: %d failed (%s)" % (len(failed), ", ".join(failed)))
        return 1
    print("reset X check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
