#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

# findings of gatesyn ref that may need golden_x: dont_care, which the job never sets by itself
LOOSE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to its RTL, or to an earlier netlist, with eqcheck.")
    parser.add_argument("--top", required=True)
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--rtl", help="source files, package first")
    reference.add_argument("--reference-netlist", help="a netlist of the same cells that the netlist must equal")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--work", required=True, help="folder of the job; its inputs go one folder below")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--remove-port", action="append", default=[], help="an output taken off both designs")
    parser.add_argument("--blackbox", action="append", default=[], help="a module compared at its pins")
    parser.add_argument("--box-source", action="append", default=[],
                        help="with --reference-netlist: Verilog that defines each --blackbox module, for its ports")
    parser.add_argument("--wall", type=int, default=900, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--x-only", action="append", default=[],
                        help="a signal, as a glob, that may hold the only x of the reference; with it the job "
                             "takes an x of the reference as any value (golden_x: dont_care), and fails if "
                             "gatesyn ref reports an x in any other signal")
    parser.add_argument("--reset", action="append", default=[],
                        help="NAME=0 or NAME=1, with --rtl: an input held so from the start for --reset-cycles "
                             "ticks; the claim is then made for the states that follow the reset")
    parser.add_argument("--reset-cycles", type=int, default=1, help="ticks for which each --reset is held")
    parser.add_argument("--reference-name", action="append", default=[],
                        help="NET=NAME, with --rtl: the reference's net NET takes the name NAME, which must be new "
                             "to it; for one bit of a bus, NET[i], the register output that drives it takes the "
                             "name. Names guide the pairing of registers and change no logic. Applied in order.")
    parser.add_argument("--ref-command", default="gatesyn ref")
    parser.add_argument("--check-command", default="eqcheck --config")
    return parser.parse_args()


def run(command, cwd, log):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode


def without_ports(text, top, ports):
    """The netlist with each named output of the top turned into an internal wire."""
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equivalence: the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            sys.exit(f"equivalence: the netlist has no output {port}")
        body, count = re.subn(r"^(\s*)output\b([^;]*\b%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1,
                              flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: the netlist declares no output {port}")
    return (text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()] + body
            + text[end:])


def without_unconnected(text):
    """The netlist without instances that connect no pin, and their count."""
    return re.subn(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)


def box_declarations(modules, sources):
    """Each named module as an empty black box with the ports that its first definition declares."""
    boxes = {}
    for path in sources:
        with open(path) as source:
            text = source.read()
        for module in modules:
            if module in boxes:
                continue
            found = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(module), text, re.S)
            if not found:
                continue
            declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", found.group(2), re.M)
            if not declarations:
                sys.exit(f"equivalence: {path} declares no port of {module}")
            boxes[module] = ("(* blackbox *)\nmodule %s(%s);\n%s\nendmodule\n"
                             % (module, " ".join(found.group(1).split()),
                                "\n".join("  " + " ".join(line.split()) for line in declarations)))
    missing = [module for module in modules if module not in boxes]
    if missing:
        sys.exit(f"equivalence: no --box-source defines {', '.join(missing)}")
    return "".join(boxes[module] for module in modules)


def identifier(name):
    """A name as written in the netlist: plain, or escaped up to a blank."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def occurrences(text, token):
    if token.endswith(" "):
        return [match.start() for match in re.finditer(re.escape(token), text)]
    return [match.start() for match in re.finditer(r"(?<![\\\w$])%s(?![\w$])" % re.escape(token), text)]


def renamed(text, top, net, name):
    """The reference with NET named NAME, or with the register output NET[i] on a new net NAME."""
    new = identifier(name)
    if occurrences(text, new) or occurrences(text, new.rstrip()) or occurrences(text, "\\" + name + " "):
        sys.exit(f"equivalence: --reference-name {net}={name}: the reference already holds {name}")
    bit = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if not bit:
        token = identifier(net)
        if not occurrences(text, token):
            sys.exit(f"equivalence: --reference-name {net}={name}: the reference holds no net {net}")
        if token.endswith(" "):
            return text.replace(token, new if new.endswith(" ") else new + " ")
        return re.sub(r"(?<![\\\w$])%s(?![\w$])" % re.escape(token), new, text)
    output = ".Q(%s[%s])" % (identifier(bit.group(1)), bit.group(2))
    if text.count(output) != 1:
        sys.exit(f"equivalence: --reference-name {net}={name}: {text.count(output)} register outputs drive {net}, "
                 "not one")
    header = re.search(r"\bmodule\s+%s\s*\(.*?\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equivalence: the reference has no module {top}")
    end = text.index("endmodule", header.end())
    return (text[:header.end()] + f"\n  wire {new};" + text[header.end():end].replace(output, f".Q({new})")
            + f"  assign {output[3:-1]} = {new};\n" + text[end:])


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# each returns the files of both designs and the job's claim
def rtl_reference(arguments, work, inputs, outputs, libs):
    command = arguments.ref_command.split() + ["--top", arguments.top, "-o", "in/ref.v", "--findings",
                                               "in/ref.findings", "--threads", str(arguments.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    sources = [os.path.realpath(path) for path in arguments.rtl.split()]
    if run(command + sources, work, os.path.join(outputs, "ref.log")) != 0:
        print(open(os.path.join(outputs, "ref.log")).read()[-3000:])
        sys.exit("equivalence: the reference could not be written")
    if arguments.reference_name:
        with open(os.path.join(inputs, "ref.v")) as reference:
            text = reference.read()
        for item in arguments.reference_name:
            net, _, name = item.partition("=")
            if not net or not name:
                sys.exit(f"equivalence: --reference-name {item}: NET=NAME is wanted")
            text = renamed(text, arguments.top, net, name)
            print(f"equivalence: the reference's {net} is named {name}")
        with open(os.path.join(inputs, "ref.v"), "w") as reference:
            reference.write(text)
    lines = [line.split() for line in open(os.path.join(inputs, "ref.findings")) if line.strip()]
    findings = [line[0] for line in lines]
    loose = sorted({kind for kind in findings if kind in LOOSE_FINDINGS})
    golden_x = "free"
    if arguments.x_only:
        # an x finding names a signal, or says what made it in a module ('x Index in M', 'x Const in M')
        signals = [line[1] for line in lines if line[0] == "x" and not (len(line) == 4 and line[2] == "in")]
        others = [line[0] for line in lines if line[0] in LOOSE_FINDINGS and line[0] != "x"]
        outside = [name for name in signals if not any(fnmatch.fnmatchcase(name, glob) for glob in arguments.x_only)]
        if outside or others:
            sys.exit("equivalence: the reference holds x or loose logic outside " + ", ".join(arguments.x_only)
                     + ": " + ", ".join(outside + others))
        if not signals:
            sys.exit("equivalence: --x-only names signals, but the reference holds no x in any signal")
        golden_x = "dont_care"
        print(f"equivalence: the reference holds x in {', '.join(signals)} alone (in/ref.findings), and an x of "
              "the reference may be any value that serves")
    elif loose:
        print(f"equivalence: the reference holds {', '.join(loose)} (in/ref.findings), and the netlist must still agree "
              "whatever an x of the reference holds")

    with open(os.path.realpath(arguments.netlist)) as netlist:
        text = netlist.read()
    with open(os.path.join(inputs, "net.v"), "w") as candidate:
        candidate.write(without_ports(text, arguments.top, arguments.remove_port))

    designs = [["in/ref.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"]]
    return designs, ["mode: replace", f"golden_x: {golden_x}", "coarse_cells: true"]


# Both netlists hold the same registers under the same names, so they are paired one to one from the
# first frame. The check may drop or guess nothing, so fill, decap and tap cells are taken out here.
def netlist_reference(arguments, inputs):
    for name, path in (("ref.v", arguments.reference_netlist), ("net.v", arguments.netlist)):
        with open(os.path.realpath(path)) as netlist:
            text, dropped = without_unconnected(netlist.read())
        with open(os.path.join(inputs, name), "w") as copy:
            copy.write(without_ports(text, arguments.top, arguments.remove_port))
        print(f"equivalence: {dropped} instances that connect no pin taken out of {path}")
    designs = [["in/ref.v"], ["in/net.v"]]
    if arguments.blackbox:
        with open(os.path.join(inputs, "boxes.v"), "w") as boxes:
            boxes.write(box_declarations(arguments.blackbox, [os.path.realpath(path) for path in arguments.box_source]))
        designs = [files + ["in/boxes.v"] for files in designs]
    return designs, ["mode: strict", "registers: paired", "no_guess: true"]


def main():
    arguments = parse_arguments()
    if arguments.reference_name and arguments.reference_netlist:
        sys.exit("equivalence: --reference-name needs --rtl")
    if arguments.reset and arguments.reference_netlist:
        sys.exit("equivalence: --reset needs --rtl; netlists of the same registers are compared from the first frame")
    if arguments.reset_cycles < 1:
        sys.exit("equivalence: --reset-cycles must be 1 or more")
    for path in [arguments.netlist, arguments.reference_netlist] + arguments.box_source:
        if path and not os.path.isfile(path):
            sys.exit(f"equivalence: {path} is missing")
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    outputs = os.path.join(work, "out")
    for folder in (inputs, outputs):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    libs = [os.path.realpath(lib) for lib in arguments.libs.split()]

    if arguments.reference_netlist:
        designs, claim = netlist_reference(arguments, inputs)
        against = arguments.reference_netlist
    else:
        designs, claim = rtl_reference(arguments, work, inputs, outputs, libs)
        against = f"the RTL of {arguments.top}"

    # job
    lines = ["input_paths:"] + [f"  - {quoted(files)}" for files in designs] + [
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libs)}",
    ] + claim + [f"clock: {quoted(arguments.clock)}"]
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant))
    if constants:
        lines.append(f"constants: {{{constants}}}")
    resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.reset))
    if resets:
        lines += [f"reset: {{{resets}}}", f"reset_cycles: {arguments.reset_cycles}"]
    if len(arguments.clock) > 1 and not arguments.reference_netlist:
        lines.append("control_rule: off")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # check; only exit 0 is a proof
    start = time.time()
    status = run(arguments.check_command.split() + ["job.yaml"], work, os.path.join(outputs, "run.log"))
    seconds = time.time() - start
    verdicts = [line.rstrip() for line in open(os.path.join(outputs, "run.log"))
                if "Verdict" in line or "diagnosis" in line or "error" in line.lower()]
    for line in verdicts[-12:]:
        print(line)
    with open(os.path.join(outputs, "result.txt"), "w") as result:
        result.write(f"exit {status}\nseconds {seconds:.1f}\n")
    print(f"equivalence of {arguments.netlist} against {against}: exit {status} in {seconds:.0f} s")
    sys.exit(0 if status == 0 else max(status, 1))


if __name__ == "__main__":
    main()
