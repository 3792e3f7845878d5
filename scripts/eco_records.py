#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from def_layout import DefError, read_def, read_lef_classes, unescaped

KINDS = [("resized", "resized"), ("swapped", "threshold voltage"), ("added", "added"), ("removed", "removed"),
         ("moved", "moved")]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the changed instances of each ECO round of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--rounds", required=True, help="folder with roundN.def and roundN.txt of each round")
    parser.add_argument("--count", type=int, required=True, help="rounds run")
    parser.add_argument("--lef", action="append", required=True, help="LEF of every cell and macro placed")
    parser.add_argument("--share", type=float, default=3.0, help="most instances changed since the base, in percent")
    parser.add_argument("--slvt-share", type=float, default=25.0, help="most SLVT cells, in percent")
    parser.add_argument("--target", required=True, help="make target named on the first line")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


class RecordError(Exception):
    pass


def footprint(master):
    return re.sub(r"_(SL|L|R)$", "", master)


def is_physical(kind):
    return kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP")


def is_macro(kind):
    return not kind.startswith(("CORE", "ENDCAP"))


def cell_table(path, classes):
    """Logic cells and macros by name: master, place and orientation, as the ECO rounds count them."""
    layout = read_def(path, ("COMPONENTS",))
    unknown = sorted({component.master for component in layout.components.values() if component.master not in classes})
    if unknown:
        raise RecordError("%s places masters that no LEF describes: %s" % (path, ", ".join(unknown[:8])))
    table = {}
    for name, component in layout.components.items():
        if not is_physical(classes[component.master]):
            table[name] = (component.master, component.x, component.y, component.orient)
    return table, layout.units


def changes(reference, table):
    found = {kind: [] for kind, _ in KINDS}
    for name, entry in table.items():
        old = reference.get(name)
        if old is None:
            found["added"].append(name)
            continue
        if old[0] != entry[0]:
            found["resized" if footprint(old[0]) != footprint(entry[0]) else "swapped"].append(name)
        if old[1:] != entry[1:]:
            found["moved"].append(name)
    found["removed"] = [name for name in reference if name not in table]
    return {kind: sorted(names) for kind, names in found.items()}


def changed_count(found):
    return len(set().union(*found.values()))


def slvt_figures(table, classes):
    cells = [entry[0] for entry in table.values() if not is_macro(classes[entry[0]])]
    return sum(1 for master in cells if master.endswith("_SL")), len(cells)


def read_report(path):
    """The counts, shares and the closing lines that the round wrote of itself."""
    if not os.path.isfile(path):
        raise RecordError("%s is missing" % path)
    lines = open(path).read().splitlines()
    report = {"title": lines[0] if lines else "", "counts": {}, "tail": []}
    for line in lines:
        for kind, label in KINDS + [("changed", "changed, each once")]:
            found = re.match(r"%s\s+(\d+)\s+(\d+)$" % re.escape(label), line)
            if found:
                report["counts"][kind] = (int(found.group(1)), int(found.group(2)))
        found = re.match(r"base instances (\d+),", line)
        if found:
            report["base"] = int(found.group(1))
        found = re.match(r"SLVT cells (\d+) of (\d+)", line)
        if found:
            report["slvt"] = (int(found.group(1)), int(found.group(2)))
    start = next((index for index, line in enumerate(lines) if line.startswith("setup step")), None)
    if start is None or len(report["counts"]) != len(KINDS) + 1 or "base" not in report or "slvt" not in report:
        raise RecordError("%s lacks the change table, the base or SLVT line, or the setup step line" % path)
    report["tail"] = lines[start:]
    return report


def compare(report, path, this_round, cumulative, base_count, slvt):
    """The round's own counts must agree with those taken from the DEFs."""
    faults = []
    for kind, _ in KINDS:
        mine = (len(this_round[kind]), len(cumulative[kind]))
        if report["counts"][kind] != mine:
            faults.append("%s %s against %s from the DEFs" % (kind, report["counts"][kind], mine))
    mine = (changed_count(this_round), changed_count(cumulative))
    if report["counts"]["changed"] != mine:
        faults.append("changed %s against %s from the DEFs" % (report["counts"]["changed"], mine))
    if report["base"] != base_count:
        faults.append("base instances %d against %d from the DEF" % (report["base"], base_count))
    if report["slvt"] != slvt:
        faults.append("SLVT cells %s against %s from the DEF" % (report["slvt"], slvt))
    if faults:
        raise RecordError("%s disagrees: %s. The rounds did not start from this base DEF, or the DEF was written "
                          "again after them" % (path, "; ".join(faults)))


def place(entry, units):
    return "( %g %g ) %s" % (entry[1] / units, entry[2] / units, entry[3])


def change_lines(found, before, after, units):
    rows = []
    for kind, label in KINDS:
        for name in found[kind]:
            if kind in ("resized", "swapped"):
                text = "%s -> %s" % (before[name][0], after[name][0])
            elif kind == "moved":
                text = "%s -> %s" % (place(before[name], units), place(after[name], units))
            elif kind == "added":
                text = "%s %s" % (after[name][0], place(after[name], units))
            else:
                text = "%s %s" % (before[name][0], place(before[name], units))
            rows.append("%-18s %-40s %s" % (label, unescaped(name), text))
    return rows


def count_table(this_round, cumulative):
    rows = ["%-26s %10s %12s" % ("instances", "this round", "since base")]
    for kind, label in KINDS:
        rows.append("%-26s %10d %12d" % (label, len(this_round[kind]), len(cumulative[kind])))
    rows.append("%-26s %10d %12d" % ("changed, each once", changed_count(this_round), changed_count(cumulative)))
    return rows


def main():
    arguments = parse_arguments()
    header = "generated by make %s from the ECO rounds of %s; do not edit" % (arguments.target, arguments.level)
    try:
        classes = read_lef_classes(arguments.lef)
        base, units = cell_table(arguments.base, classes)
        rounds = []
        previous = base
        for number in range(1, arguments.count + 1):
            stem = os.path.join(arguments.rounds, "round%d" % number)
            table, _ = cell_table(stem + ".def", classes)
            report = read_report(stem + ".txt")
            this_round = changes(previous, table)
            cumulative = changes(base, table)
            slvt = slvt_figures(table, classes)
            compare(report, stem + ".txt", this_round, cumulative, len(base), slvt)
            rounds.append((number, report, this_round, cumulative, slvt, previous, table))
            previous = table
    except (DefError, RecordError) as error:
        print("eco-records: FAIL, %s" % error)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for stale in glob.glob(os.path.join(arguments.out, "round*.txt")):
        os.remove(stale)

    summary = [header, "", "%s: ECO rounds %d, frozen base instances %d" % (arguments.level, len(rounds), len(base)), ""]
    summary.append("%-6s %8s %10s %8s %8s %8s %9s %8s %7s" % ("round", "resized", "threshold", "added", "removed",
                                                                "moved", "changed", "share %", "SLVT %"))
    faults = []
    for number, report, this_round, cumulative, slvt, before, after in rounds:
        share = 100.0 * changed_count(cumulative) / len(base)
        slvt_share = 100.0 * slvt[0] / slvt[1]
        lines = [header, "", "%s, %s" % (arguments.level, report["title"]), ""] + count_table(this_round, cumulative)
        lines += ["",
                  "changed since the base: %d of %d instances, %.2f%% (at most %g%%)"
                  % (changed_count(cumulative), len(base), share, arguments.share),
                  "SLVT cells: %d of %d, %.1f%% (at most %g%%)" % (slvt[0], slvt[1], slvt_share, arguments.slvt_share),
                  ""] + report["tail"]
        lines += ["", "instances changed in this round", ""] + change_lines(this_round, before, after, units)
        with open(os.path.join(arguments.out, "round%d.txt" % number), "w") as record:
            record.write("\n".join(lines) + "\n")
        summary.append("%-6d %8d %10d %8d %8d %8d %9d %8.2f %7.1f" % (
            number, *(len(cumulative[kind]) for kind, _ in KINDS), changed_count(cumulative), share, slvt_share))
        if share > arguments.share:
            faults.append("round %d changed %.2f%% of the instances, over %g%%" % (number, share, arguments.share))
        if slvt_share > arguments.slvt_share:
            faults.append("round %d left %.1f%% SLVT cells, over %g%%" % (number, slvt_share, arguments.slvt_share))

    summary += ["", "Counts are cumulative against the frozen base. Limits: %g%% of the instances changed, %g%% SLVT "
                "cells." % (arguments.share, arguments.slvt_share)]
    summary.append("eco-records: %s" % ("FAIL, " + ", ".join(faults) if faults else "every round within both limits"))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as record:
        record.write("\n".join(summary) + "\n")
    print("\n".join(summary[2:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
