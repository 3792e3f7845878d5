#!/usr/bin/env python3
"""The spare flop that holds a metal fix's flag against the one instance that the sign-off
configuration's crossing names."""
import argparse
import re
import sys
import tomllib

WILDCARD = re.compile(r"[*?\[\]]")


def named_flop(config_path, target):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    crossings = [crossing for crossing in config.get("crossing", []) if target in crossing.get("to", [])]
    if len(crossings) != 1:
        raise ValueError("%s has %d crossings into %s, wanted one" % (config_path, len(crossings), target))
    sources = crossings[0].get("from", [])
    if len(sources) != 1 or WILDCARD.search(sources[0]):
        raise ValueError("the crossing into %s names %s, wanted exactly one instance and no pattern" % (
            target, ", ".join(sources) or "nothing"))
    return sources[0]


def recorded_flop(record_path, gate):
    with open(record_path) as handle:
        text = handle.read()
    section = re.search(r"^gate assignment\n(.*?)(?:\n\n|\Z)", text, re.M | re.S)
    if not section:
        raise ValueError("%s has no gate assignment" % record_path)
    flops = [line.split()[2] for line in section.group(1).splitlines()
             if line.split() and line.split()[0] == gate]
    if len(flops) != 1:
        raise ValueError("%s assigns the gate %s %d times, wanted once" % (record_path, gate, len(flops)))
    return flops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with the crossing")
    parser.add_argument("--record", required=True, help="the metal fix's report")
    parser.add_argument("--gate", required=True, help="the patch's name of the flag's flop")
    parser.add_argument("--to", required=True, help="the crossing's destination")
    arguments = parser.parse_args()
    try:
        named = named_flop(arguments.config, arguments.to)
        recorded = recorded_flop(arguments.record, arguments.gate)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("metal flag: FAIL, %s" % error)
        return 1
    if named != recorded:
        print("metal flag: FAIL, the fix put %s on %s, and %s names %s in its crossing into %s" % (
            arguments.gate, recorded, arguments.config, named, arguments.to))
        return 1
    print("metal flag: PASS, %s is on %s, the one flop of the crossing into %s" % (
        arguments.gate, recorded, arguments.to))
    return 0


if __name__ == "__main__":
    sys.exit(main())
