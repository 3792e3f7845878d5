#!/usr/bin/env python3
import argparse
import sys

from def_layout import DefError, read_def, read_lef_classes, unescaped


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check that every macro of a layout keeps its place after an ECO.")
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros that the DEFs place")
    return parser.parse_args()


def is_macro(kind):
    return not kind.startswith(("CORE", "ENDCAP"))


def macros(path, classes):
    layout = read_def(path, ("COMPONENTS",))
    unknown = sorted({component.master for component in layout.components.values() if component.master not in classes})
    if unknown:
        raise DefError("%s places masters that no LEF describes: %s" % (path, ", ".join(unknown[:8])))
    found = {name: component for name, component in layout.components.items() if is_macro(classes[component.master])}
    return found, layout.units


def described(component, units):
    if component.x is None:
        return "%s %s" % (component.master, component.status)
    return "%s %s ( %g %g ) %s" % (component.master, component.status, component.x / units, component.y / units,
                                   component.orient)


def main():
    arguments = parse_arguments()
    try:
        classes = read_lef_classes(arguments.lef)
        before, units = macros(arguments.base, classes)
        after, _ = macros(arguments.eco, classes)
    except DefError as error:
        print("check-macros: FAIL, %s" % error)
        return 1
    if not before:
        print("check-macros: FAIL, %s places no macro" % arguments.base)
        return 1

    faults = 0
    for key in sorted(set(before) | set(after)):
        base = before.get(key)
        eco = after.get(key)
        name = unescaped(key)
        if eco is None:
            print("missing    %s, base %s" % (name, described(base, units)))
        elif base is None:
            print("new        %s, ECO %s" % (name, described(eco, units)))
        elif (base.master, base.placement()) != (eco.master, eco.placement()):
            print("changed    %s, base %s, ECO %s" % (name, described(base, units), described(eco, units)))
        else:
            print("unchanged  %s %s" % (name, described(base, units)))
            continue
        faults += 1

    if faults:
        print("check-macros: FAIL, %d of %d macros moved, changed, went missing or are new"
              % (faults, len(set(before) | set(after))))
        return 1
    print("check-macros: PASS, %d macros keep their places, orientations and status" % len(before))
    return 0


if __name__ == "__main__":
    sys.exit(main())
