#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

# the second macro by name moves against the first
PLANT_SCRIPT = r"""read_db $::env(DATABASE)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lmap item [lsort -dictionary -index 0 $macros] { lindex $item 1 }]
set first [lindex $macros 0]
set moved [lindex $macros 1]
set box [$moved getBBox]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED

switch $::env(FAULT) {
    macro_overlap {
        lassign [$first getLocation] x y
        $moved setLocation [expr {$x + [$box dx] / 3}] $y
    }
    macro_off_grid {
        $moved setLocation [$box xMin] [expr {[$box yMin] + $row_height / 3}]
    }
    macro_outside_core {
        set rows [expr {([$core yMax] - [$box dy] - $row_origin) / $row_height + 2}]
        $moved setLocation [$box xMin] [expr {$row_origin + $rows * $row_height}]
    }
    macro_unplaced {
        set status NONE
    }
    supply_open {
        foreach inst [$block getInsts] {
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
                $pin disconnect
                puts "opened [$inst getName]/VDD"
                break
            }
        }
    }
}
$moved setPlacementStatus $status
write_db $::env(FIXTURE)
"""

# case: (what is planted, the text that the failing check must print)
CASES = {
    "clean": (None, "placement checks passed"),
    "unmatched_port": ("sdc", "constraints: [WARNING"),
    "removed_input_delay": ("sdc", "missing set_input_delay"),
    "unconstrained_output": ("sdc", "unconstrained endpoints"),
    "macro_overlap": ("database", "macro: "),
    "macro_off_grid": ("database", "off the row grid"),
    "macro_outside_core": ("database", "outside the core"),
    "macro_unplaced": ("database", "is not placed"),
    "supply_open": ("database", "supply: "),
}


def planted_sdc(case, text):
    if case == "unmatched_port":
        return text + "\nset_load 5 [get_ports no_such_port]\n"
    if case == "removed_input_delay":
        pattern = r"^set_input_delay .*\$stream_ready\n"
    else:
        pattern = r"^set_output_delay .*\$north_outputs\n"
    planted, count = re.subn(pattern, "", text, flags=re.M)
    if count != 2:
        sys.exit(f"{case}: expected two delay lines to remove, found {count}")
    return planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", required=True, help="command that runs a script on the database")
    parser.add_argument("--check", required=True, help="check command with {database}, {sdc} and {log}")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.database):
        sys.exit(f"no placed database at {arguments.database}")
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    with open(os.path.join(arguments.out, "plant.tcl"), "w") as script:
        script.write(PLANT_SCRIPT)
    sdc_text = open(arguments.sdc).read()

    passed = failed = 0
    for case, (kind, expected) in CASES.items():
        database = arguments.database
        sdc = arguments.sdc
        prefix = os.path.join(arguments.out, case)
        if kind == "sdc":
            sdc = prefix + ".sdc"
            with open(sdc, "w") as planted:
                planted.write(planted_sdc(case, sdc_text))
        elif kind == "database":
            database = prefix + ".odb"
            environment = dict(os.environ, DATABASE=arguments.database, FIXTURE=database, FAULT=case)
            with open(prefix + ".plant.log", "w") as log:
                status = subprocess.run(arguments.plant.split() + [os.path.join(arguments.out, "plant.tcl")],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
            if status != 0 or not os.path.exists(database):
                print(f"FAIL {case}: the fault could not be planted, see {prefix}.plant.log")
                failed += 1
                continue

        command = arguments.check.replace("{database}", database).replace("{sdc}", sdc).replace("{log}", prefix)
        result = subprocess.run(command, shell=True, executable="/bin/bash", capture_output=True, text=True)
        output = result.stdout + result.stderr
        if case == "clean":
            logs = "".join(open(os.path.join(arguments.out, name)).read()
                           for name in sorted(os.listdir(arguments.out)) if name.startswith("clean."))
            good = result.returncode == 0 and expected in logs
        else:
            good = result.returncode != 0 and expected in output
        first = next((line.strip() for line in output.splitlines() if "FLW-0950" in line), "")
        print(f"{'PASS' if good else 'FAIL'} {case}: exit {result.returncode}; {first[:160]}")
        if good:
            passed += 1
        else:
            failed += 1
            print(output[-2000:])
        if kind == "database":
            os.remove(database)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
