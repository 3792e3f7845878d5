#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

MAX_CHAIN = 600
SHIFT_PERIOD_NS = 10
MARKER = 0xB38F_0E5D
MARKER_BITS = 32
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SPARE_FLOP = re.compile(r"^spare_\d+_dff_\d+$")
PLAIN_FLOP = re.compile(r"^(ASYNC_)?DFF")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
KIT_CELL = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")
RESET_PORT = re.compile(r"(^|_)rst_n$")
PARTITION = "ddu_partition"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"always", "initial", "end", "begin", "if", "else", "for", "case", "endcase", "localparam",
            "parameter", "genvar", "generate", "endgenerate", "function", "endfunction", "task", "endtask",
            "specify", "endspecify", "integer", "real", "time", "defparam", "assert", "property"}
DECLARATIONS = {"wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor", "bit"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def number(tokens):
    text = "".join(tokens)
    if not re.fullmatch(r"[\d+\-*/() ]+", text):
        raise NetlistError("range %s is not a constant" % text)
    return int(eval(text))


def split_top(tokens, separator=","):
    parts, current, depth = [], [], 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def closing(tokens, start):
    pairs = {"(": ")", "[": "]", "{": "}"}
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] in pairs:
            depth += 1
        elif tokens[index] in pairs.values():
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError("unbalanced %s" % tokens[start])


def take_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        end = closing(tokens, index)
        parts = split_top(tokens[index + 1:end], ":")
        if len(parts) == 2:
            return (number(parts[0]), number(parts[1])), end + 1
    return None, index


def bit_names(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def expression_bits(tokens, module):
    if not tokens:
        return []
    if tokens[0] == "{":
        end = closing(tokens, 0)
        inner = tokens[1:end]
        if "{" in inner:
            opening = inner.index("{")
            if opening and "," not in inner[:opening] and closing(inner, opening) == len(inner) - 1:
                return expression_bits(inner[opening:], module) * number(inner[:opening])
        bits = []
        for part in split_top(inner):
            bits += expression_bits(part, module)
        return bits
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) > 1 and tokens[1] == "[":
        parts = split_top(tokens[2:closing(tokens, 1)], ":")
        if len(parts) == 1:
            return ["%s[%d]" % (name, number(parts[0]))]
        return bit_names(name, (number(parts[0]), number(parts[1])))
    if re.fullmatch(r"\d+", name):
        return constant_bits("32'd" + name)
    return bit_names(name, module.ranges.get(name))


def declare(module, tokens, direction=None):
    index = 0
    while index < len(tokens) and tokens[index] in DECLARATIONS | {"signed", "unsigned", "wire", "reg"}:
        index += 1
    span, index = take_range(tokens, index)
    for part in split_top(tokens[index:]):
        if not part:
            continue
        name = part[0]
        if span is not None:
            module.ranges[name] = span
        if direction:
            if name not in module.ports:
                module.ports.append(name)
            module.directions[name] = direction
        elif len(part) > 2 and part[1] == "=":
            module.aliases.append((expression_bits([name], module), expression_bits(part[2:], module)))


def parse_header(module, tokens):
    direction = None
    for part in split_top(tokens):
        if not part:
            continue
        if part[0] in DIRECTIONS:
            direction = part[0]
            declare(module, part[1:], direction)
        elif direction:
            declare(module, part, direction)
        else:
            module.ports.append(part[-1])


def parse_instance(module, tokens):
    index = 1
    if tokens[index] == "#":
        index = closing(tokens, index + 1) + 1
    if index + 1 >= len(tokens) or tokens[index + 1] != "(":
        return
    name = tokens[index]
    end = closing(tokens, index + 1)
    pins = {}
    for part in split_top(tokens[index + 2:end]):
        if not part:
            continue
        if part[0] != "." or len(part) < 3:
            raise NetlistError("instance %s of %s connects by position" % (name, tokens[0]))
        pins[part[1]] = expression_bits(part[3:closing(part, 2)], module)
    module.instances.append((tokens[0], name, pins))


def parse_verilog(text):
    tokens = TOKEN.findall(COMMENT.sub(" ", text))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index += 2
        if tokens[index] == "#":
            index = closing(tokens, index + 1) + 1
        if tokens[index] == "(":
            end = closing(tokens, index)
            parse_header(module, tokens[index + 1:end])
            index = end + 1
        statement = []
        depth = 0
        while index < len(tokens) and tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            if token != ";" or depth:
                statement.append(token)
                continue
            if statement:
                first = statement[0]
                if first in DIRECTIONS:
                    declare(module, statement[1:], first)
                elif first in DECLARATIONS:
                    declare(module, statement[1:])
                elif first == "assign":
                    for part in split_top(statement[1:]):
                        equals = part.index("=")
                        module.aliases.append((expression_bits(part[:equals], module),
                                               expression_bits(part[equals + 1:], module)))
                elif first not in KEYWORDS and re.match(r"[A-Za-z_\\]", first) and len(statement) > 2:
                    parse_instance(module, statement)
            statement = []
        modules[module.name] = module
        index += 1
    return modules


def kit_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", match.group(3), re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            pins[match.group(1)] = (order, directions)
    return pins


# the kit's model files, less any that define a cell again
def cell_models(patterns):
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)},
                   key=lambda path: (not os.path.basename(path).startswith("asap7sc7p5t_"), path))
    chosen, pins = [], {}
    for path in paths:
        defined = kit_pins([path])
        if defined and not set(defined) & set(pins):
            chosen.append(path)
            pins.update(defined)
    return chosen, pins


def kit_base(master):
    match = KIT_CELL.match(master)
    return match.group(1) + "_R" if match else master


class Design:
    def __init__(self, module, cell_pins, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.union(a, b)
        self.connections = {}
        self.instance_pins = []
        for number, (master, name, pins) in enumerate(module.instances):
            directions = self.directions(master, cell_pins)
            pin_bits = {}
            for pin, bits in pins.items():
                if master in blocks:
                    names = bit_names(pin, blocks[master]["ranges"].get(pin)) \
                        if len(bits) > 1 or blocks[master]["ranges"].get(pin) else [pin]
                else:
                    names = [pin] if len(bits) == 1 else bit_names(pin, (len(bits) - 1, 0))
                for pin_bit, bit in zip(reversed(names), reversed(bits)):
                    root = self.find(bit)
                    pin_bits[pin_bit] = root
                    self.connections.setdefault(root, []).append((number, pin_bit, directions.get(pin)))
            self.instance_pins.append(pin_bits)
        self.port_bits = {}
        for port in module.ports:
            for bit in bit_names(port, module.ranges.get(port)):
                self.port_bits.setdefault(self.find(bit), []).append(bit)

    @staticmethod
    def directions(master, cell_pins):
        base = kit_base(master)
        if base in cell_pins:
            return cell_pins[base][1]
        return {}

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def master(self, number):
        return self.module.instances[number][0]

    def name(self, number):
        return self.module.instances[number][1].lstrip("\\")

    # scan inputs that a net reaches through buffers and inverters
    def follow(self, net):
        ends, seen, stack = [], {net}, [(net, 0)]
        while stack:
            net, inverts = stack.pop()
            for port in self.port_bits.get(net, []):
                if re.fullmatch(r"scan_out(\[\d+\])?", port):
                    ends.append(("port", port, inverts))
            for number, pin, _ in self.connections.get(net, []):
                master = self.master(number)
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", number, inverts))
                elif master in self.blocks and re.fullmatch(r"scan_in(\[\d+\])?", pin):
                    ends.append(("block", (number, pin), inverts))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = self.instance_pins[number].get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        stack.append((output, inverts ^ bool(INVERTING.match(master))))
        return ends

    def clock_source(self, net, cache):
        path = []
        source = None
        while source is None:
            if net in cache:
                source = cache[net]
                break
            if net in path:
                source = "a loop"
                break
            path.append(net)
            inputs = [port for port in self.port_bits.get(net, [])
                      if self.module.directions.get(port.split("[")[0]) == "input"]
            if inputs:
                source = inputs[0]
                break
            upstream = None
            for number, pin, direction in self.connections.get(net, []):
                master = self.master(number)
                if PASS_THROUGH.match(master) and pin == "Y":
                    upstream = self.instance_pins[number].get("A")
                elif CLOCK_GATE.match(master) and pin == "GCLK":
                    upstream = self.instance_pins[number].get("CLK")
                elif direction == "output":
                    source = "%s of %s" % (pin, self.name(number))
            if source is None and upstream is None:
                source = "undriven"
            net = upstream
        for item in path:
            cache[item] = source
        return source


def chain_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def trace(design):
    module = design.module
    chains_in = []
    if "scan_in" in module.directions:
        chains_in = sorted(bit_names("scan_in", module.ranges.get("scan_in")), key=chain_index)
    clocks = {}
    chains = []
    on_chain = {}
    for port in chains_in:
        chain = {"index": chain_index(port), "length": 0, "inverts": 0, "flops": [], "segments": [],
                 "clocks": [], "end": None, "error": None}
        net = design.find(port)
        visited = set()
        while chain["error"] is None and chain["end"] is None:
            ends = design.follow(net)
            if not ends:
                chain["error"] = "stops after %d flops at net %s, which reaches no scan input" % (
                    chain["length"], net.lstrip("\\"))
                break
            if len(ends) > 1:
                names = [describe(design, end) for end in ends]
                chain["error"] = "forks after %d flops at net %s into %s" % (
                    chain["length"], net.lstrip("\\"), ", ".join(names[:4]))
                break
            kind, target, inverts = ends[0]
            chain["inverts"] ^= inverts
            if kind == "port":
                chain["end"] = chain_index(target)
                break
            if kind == "flop":
                if target in visited:
                    chain["error"] = "loops back to %s" % design.name(target)
                    break
                visited.add(target)
                if target in on_chain:
                    chain["error"] = "joins chain %d at %s" % (on_chain[target], design.name(target))
                    break
                on_chain[target] = chain["index"]
                chain["flops"].append(design.name(target))
                chain["length"] += 1
                chain["inverts"] ^= 1
                clock = design.clock_source(design.instance_pins[target].get("CLK", "undriven"), clocks)
                net = design.instance_pins[target].get("QN")
            else:
                number, pin = target
                block = design.blocks[design.master(number)]
                inner = block["chains"].get(str(chain_index(pin)))
                key = (number, pin)
                if inner is None or inner["error"] or inner["end"] != chain_index(pin):
                    chain["error"] = "enters %s at %s, which is no good chain of %s" % (
                        design.name(number), pin, design.master(number))
                    break
                if key in visited:
                    chain["error"] = "loops back to %s %s" % (design.name(number), pin)
                    break
                visited.add(key)
                chain["segments"].append([design.name(number), chain_index(pin), inner["length"]])
                chain["length"] += inner["length"]
                chain["inverts"] ^= inner["inverts"]
                inner_clock = inner["clocks"][0] if len(inner["clocks"]) == 1 else "mixed"
                pin_net = design.instance_pins[number].get(inner_clock)
                clock = design.clock_source(pin_net, clocks) if pin_net else "%s unconnected" % inner_clock
                net = design.instance_pins[number].get(pin.replace("scan_in", "scan_out"))
            if clock not in chain["clocks"]:
                chain["clocks"].append(clock)
            if net is None:
                chain["error"] = "has no output net after %d flops" % chain["length"]
        chains.append(chain)

    flops = [number for number, (master, _, _) in enumerate(module.instances) if SCAN_FLOP.match(master)]
    free = [number for number in flops if number not in on_chain and free_spare(design, number)]
    off_chain = [design.name(number) for number in flops if number not in on_chain and number not in free]
    return chains, off_chain, len(flops) - len(free), len(free)


# a spare flop stays off the chains only while nothing reads it
def free_spare(design, number):
    if not SPARE_FLOP.match(design.name(number)):
        return False
    net = design.instance_pins[number].get("QN")
    return net is None or (len(design.connections.get(net, [])) == 1 and not design.port_bits.get(net))


def describe(design, end):
    kind, target, _ = end
    if kind == "port":
        return target
    if kind == "flop":
        return design.name(target)
    return "%s %s" % (design.name(target[0]), target[1])


def read_package(path):
    values = {}
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    for name, expression in re.findall(r"localparam\s+(?:int\s+(?:unsigned\s+)?)?(\w+)\s*=\s*([^;]+);", text):
        expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(values.get(match.group(0), match.group(0))),
                            expression)
        if re.fullmatch(r"[\d+\-*/() ]+", expression):
            values[name] = int(eval(expression))
    return values


def judge(level, chains, off_chain, flop_count, package, blocks, design):
    findings = []
    if level == "partition":
        declared = package["PART_SCAN_CHAINS"]
    else:
        declared = package["TOP_SCAN_CHAINS"]
    outputs = len(bit_names("scan_out", design.module.ranges.get("scan_out"))) \
        if "scan_out" in design.module.directions else 0
    findings.append(("chain count", len(chains) == declared == outputs,
                     "%d scan_in and %d scan_out bits, the package declares %d" % (len(chains), outputs, declared)))

    partition_chains = package["PART_SCAN_CHAINS"]
    own_first = package["STACKS"] * partition_chains if level == "top" else 0
    for chain in chains:
        index = chain["index"]
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        elif chain["end"] != index:
            problems.append("ends at scan_out[%d]" % chain["end"])
        if chain["length"] > MAX_CHAIN:
            problems.append("%d flops, over %d" % (chain["length"], MAX_CHAIN))
        if chain["length"] == 0 and not chain["error"]:
            problems.append("holds no flop")
        if len(chain["clocks"]) > 1:
            problems.append("mixes clocks %s" % ", ".join(chain["clocks"]))
        if level == "top":
            if index < own_first:
                expected = [["u_part%d" % (index // partition_chains), index % partition_chains]]
                found = [segment[:2] for segment in chain["segments"]]
                if found != expected or chain["flops"]:
                    problems.append("should be u_part%d chain %d alone, holds %s and %d own flops" % (
                        index // partition_chains, index % partition_chains,
                        ", ".join("%s chain %d" % tuple(item) for item in found) or "no partition chain",
                        len(chain["flops"])))
            else:
                clock = "ring_clk" if index == declared - 1 else "clk"
                if chain["segments"]:
                    problems.append("passes through %s" % ", ".join(segment[0] for segment in chain["segments"]))
                if chain["clocks"] and chain["clocks"] != [clock]:
                    problems.append("clocked by %s, the top's chain %d belongs to %s" % (
                        ", ".join(chain["clocks"]), index, clock))
        elif chain["clocks"] and chain["clocks"] != ["clk"]:
            problems.append("clocked by %s" % ", ".join(chain["clocks"]))
        chain["trace_problems"] = problems

    findings.append(("chain membership", not off_chain, "%d of %d scan flops on a chain%s" % (
        flop_count - len(off_chain), flop_count,
        "; off every chain: " + ", ".join(off_chain[:6]) + (" and %d more" % (len(off_chain) - 6)
                                                          if len(off_chain) > 6 else "") if off_chain else "")))

    plain = [design.name(number) for number, (master, _, _) in enumerate(design.module.instances)
             if PLAIN_FLOP.match(master) and "sync_stage" not in design.name(number) and not free_spare(design, number)]
    findings.append(("plain flops", not plain, "%d flops without scan besides the synchronizer stages and free "
                     "spares%s" % (len(plain), ": " + ", ".join(plain[:6]) + (" and %d more" % (len(plain) - 6)
                                                                           if len(plain) > 6 else "") if plain else "")))

    instances = 0
    mismatches = []
    for master, name, pins in design.module.instances:
        if master not in blocks:
            continue
        instances += 1
        for pin in ("scan_in", "scan_out"):
            span = blocks[master]["ranges"].get(pin)
            width = abs(span[0] - span[1]) + 1 if span else 1
            if len(pins.get(pin, [])) != width:
                mismatches.append("%s connects %d %s bits, %s has %d" % (
                    name.lstrip("\\"), len(pins.get(pin, [])), pin, master, width))
    if instances:
        findings.append(("partition pins", not mismatches, "; ".join(mismatches) or
                         "%d partitions, scan pins as wide as the partition's own" % instances))
    return findings


def block_summary(module, chains, source):
    return {"name": module.name, "source": source,
            "ports": [[port, module.directions[port], module.ranges.get(port)] for port in module.ports],
            "ranges": {port: module.ranges.get(port) for port in module.ports},
            "chains": {str(chain["index"]): {key: chain[key] for key in
                                             ("length", "inverts", "clocks", "end", "error")}
                       for chain in chains}}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def port_range(span):
    return "" if span is None else "[%d:%d] " % tuple(span)


def shim_cells(modules_used, cell_pins):
    lines = []
    for master in sorted(modules_used):
        base = kit_base(master)
        if base == master or base not in cell_pins:
            continue
        order, directions = cell_pins[base]
        lines.append("module %s (%s);" % (master, ", ".join(order)))
        for pin in order:
            lines.append("  %s %s;" % (directions.get(pin, "input"), pin))
        lines.append("  %s kit (%s);" % (base, ", ".join(".%s(%s)" % (pin, pin) for pin in order)))
        lines.append("endmodule")
        lines.append("")
    return lines


def chain_model(block):
    lines = ["module %s (%s);" % (block["name"], ", ".join(port for port, _, _ in block["ports"]))]
    for port, direction, span in block["ports"]:
        lines.append("  %s %s%s;" % (direction, port_range(span), port))
    for port, direction, span in block["ports"]:
        if direction == "output" and port != "scan_out":
            lines.append("  assign %s = '0;" % port)
    for key in sorted(block["chains"], key=int):
        chain = block["chains"][key]
        if chain["error"] or not chain["length"]:
            lines.append("  assign scan_out[%s] = 1'bx;" % key)
            continue
        clock = chain["clocks"][0]
        length = chain["length"]
        lines.append("  logic [%d:0] chain_%s;" % (length - 1, key))
        lines.append("  always @(posedge %s) if (scan_en) chain_%s <= {chain_%s[%d:0], scan_in[%s]};" % (
            clock, key, key, max(length - 2, 0), key) if length > 1 else
            "  always @(posedge %s) if (scan_en) chain_%s <= scan_in[%s];" % (clock, key, key))
        lines.append("  assign scan_out[%s] = chain_%s[%d] ^ 1'b%d;" % (key, key, length - 1, chain["inverts"]))
    lines.append("endmodule")
    return lines


# The cells run without delays. A simulator that lets a deep clock leaf see the new QN of a flop on
# a shallower leaf in the same time step shows that chain one flop short; the team's simulator
# settles the clock tree first, and Icarus does not.
def bench(module, chains, clock_ports):
    count = len(chains)
    lengths = [chain["length"] if not chain["error"] else -1 for chain in chains]
    longest = max([MAX_CHAIN if length < 0 else length for length in lengths] + [1])
    stream = longest + 32
    cycles = stream + MARKER_BITS + longest + 32
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clock_ports:
            value = "clk"
        elif port in ("scan_en", "test_mode") or RESET_PORT.search(port):
            value = "1'b1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (port, value))

    def array(values):
        return "'{%s}" % ", ".join(str(value) for value in values)

    return """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %(count)d;
  localparam int STREAM = %(stream)d;
  localparam int CYCLES = %(cycles)d;
  localparam int MARKER_BITS = %(marker_bits)d;
  localparam logic [MARKER_BITS-1:0] MARKER = %(marker_bits)d'h%(marker)08X;
  localparam int LENGTH [CHAINS] = %(lengths)s;
  localparam bit INVERTS [CHAINS] = %(inverts)s;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int failures = 0;

  %(top)s dut (
%(connections)s
  );

  always #%(half)d clk = ~clk;

  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return MARKER ^ (32'(chain) * 32'h9E3779B1);
  endfunction

  function automatic bit marker_at(int chain, int from, int cycle, bit polarity);
    logic [MARKER_BITS-1:0] expected = marker(from);
    for (int index = 0; index < MARKER_BITS; index++) begin
      if (seen[chain][cycle + index] !== (expected[MARKER_BITS - 1 - index] ^ polarity)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_mismatch(int chain);
    for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) return cycle;
    end
    return -1;
  endfunction

  // pseudo-random stream, the marker, then more stream
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h85EBCA6B);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        if (cycle >= STREAM && cycle < STREAM + MARKER_BITS) begin
          sent[chain][cycle] = marker(chain)[MARKER_BITS - 1 - (cycle - STREAM)];
        end else begin
          sent[chain][cycle] = state[chain][31];
        end
        scan_in[chain] = sent[chain][cycle];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #%(rest)d;
    end
    report();
    $finish;
  end

  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int unknown = 0;
      int first = -1;
      int measured = -1;
      int measured_inverts = 0;
      int carried = -1;

      // delay and source of the first marker seen, this chain's own first
      for (int source = 0; source < CHAINS && measured < 0; source++) begin
        int from = (source + chain) %% CHAINS;
        if (from != chain && LENGTH[chain] >= 0 && first_mismatch(chain) < 0) break;
        for (int delay = 0; delay + STREAM + MARKER_BITS <= CYCLES && measured < 0; delay++) begin
          for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
            if (marker_at(chain, from, STREAM + delay, polarity[0])) begin
              measured = delay;
              measured_inverts = polarity;
              carried = from;
            end
          end
        end
      end

      // every bit after the chain has filled
      if (LENGTH[chain] >= 0) begin
        for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
            mismatches++;
            if ($isunknown(seen[chain][cycle])) unknown++;
            if (first < 0) first = cycle;
          end
        end
      end

      if (LENGTH[chain] >= 0 && mismatches == 0 && measured == LENGTH[chain] && carried == chain) begin
        $display("CHAIN %%0d PASS length %%0d inverts %%0d measured %%0d inverts %%0d marker %%0d", chain,
                 LENGTH[chain], INVERTS[chain], measured, measured_inverts, carried);
      end else begin
        failures++;
        $display("CHAIN %%0d FAIL length %%0d inverts %%0d measured %%0d inverts %%0d marker %%0d mismatches %%0d unknown %%0d first %%0d",
                 chain, LENGTH[chain], INVERTS[chain], measured, measured_inverts, carried, mismatches, unknown,
                 first);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %%0d chains over %%0d cycles", CHAINS, CYCLES);
    end else begin
      $error("SCAN SHIFT FAIL: %%0d of %%0d chains", failures, CHAINS);
    end
  endtask
endmodule
""" % {"count": count, "stream": stream, "cycles": cycles, "marker_bits": MARKER_BITS, "marker": MARKER,
       "lengths": array(lengths), "inverts": array([chain["inverts"] for chain in chains]),
       "top": module.name, "connections": ",\n".join(connections), "half": SHIFT_PERIOD_NS // 2,
       "rest": SHIFT_PERIOD_NS - 4}


def load_netlist(path, name):
    if not path or not os.path.isfile(path):
        raise NetlistError("no netlist at %s" % path)
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"\bendmodule\s*$", text):
        raise NetlistError("%s does not end with endmodule; is it still being written?" % path)
    modules = parse_verilog(text)
    if name not in modules:
        raise NetlistError("%s holds no module %s" % (path, name))
    return modules[name]


def run_simulator(command, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            log.write("the simulator did not start: %s\n" % error)
            return 127, str(error)
    with open(log_path) as log:
        return result.returncode, log.read()


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of a netlist and shift through it")
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="module name, ddu_partition or ddu_top by default")
    parser.add_argument("--package", required=True, help="package with the chain counts")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the SRAM macros")
    parser.add_argument("--partition", help="the partition's netlist, traced and simulated inside the top")
    parser.add_argument("--partition-chains", help="chains.json of a partition run, for a model of its chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", help="command that compiles and runs OUT/files.f; trace only without it")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    top_name = args.top or ("ddu_top" if args.level == "top" else PARTITION)
    cells, cell_pins = cell_models(args.cells)
    if not cells:
        print("FAIL cell models: none match %s" % " ".join(args.cells))
        return 1
    package = read_package(args.package)
    failed = []

    # partition chains for the top
    blocks = {}
    block_sources = []
    if args.level == "top":
        try:
            if args.partition and os.path.isfile(args.partition):
                partition = load_netlist(args.partition, PARTITION)
                inner = Design(partition, cell_pins, {})
                inner_chains, _, _, _ = trace(inner)
                blocks[PARTITION] = block_summary(partition, inner_chains, args.partition)
                block_sources = [args.partition]
                print("NOTE partition: %s traced in place (%d chains, %s)" % (
                    args.partition, len(inner_chains), ", ".join(sorted({str(chain["length"])
                                                                         for chain in inner_chains}))))
            elif args.partition_chains and os.path.isfile(args.partition_chains):
                with open(args.partition_chains) as handle:
                    blocks[PARTITION] = json.load(handle)
                model_path = os.path.join(args.out, "partition_model.v")
                with open(model_path, "w") as handle:
                    handle.write("\n".join(chain_model(blocks[PARTITION])) + "\n")
                block_sources = [model_path]
                print("NOTE partition: no netlist, a model of its chains from %s (netlist %s)" % (
                    args.partition_chains, blocks[PARTITION]["source"]))
            else:
                raise NetlistError("neither a partition netlist (%s) nor its chain list (%s)" % (
                    args.partition, args.partition_chains))
        except NetlistError as error:
            print("FAIL partition: %s" % error)
            return 1

    try:
        module = load_netlist(args.netlist, top_name)
    except NetlistError as error:
        print("FAIL netlist: %s" % error)
        return 1
    design = Design(module, cell_pins, blocks)
    chains, off_chain, flop_count, free_count = trace(design)
    findings = judge(args.level, chains, off_chain, flop_count, package, blocks, design)
    source = "%s (sha256 %s)" % (args.netlist, digest(args.netlist))
    print("NOTE netlist: %s, %d instances, %d scan flops, %d free spare flops off the chains" % (
        source, len(module.instances), flop_count, free_count))

    # chain list
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(block_summary(module, chains, args.netlist), handle, indent=1)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("generated by scripts/scan_shift.py from %s; each chain from scan_in to scan_out\n" % source)
        for chain in chains:
            handle.write("chain %d: %d flops, inverts %d, clocks %s, end %s%s\n" % (
                chain["index"], chain["length"], chain["inverts"], " ".join(chain["clocks"]) or "-",
                "scan_out[%d]" % chain["end"] if chain["end"] is not None else "-",
                ", " + chain["error"] if chain["error"] else ""))
            for segment in chain["segments"]:
                handle.write("  %s chain %d (%d flops)\n" % tuple(segment))
            for flop in chain["flops"]:
                handle.write("  %s\n" % flop)

    for name, passed, text in findings:
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            failed.append(name)

    # bench and file list
    clock_ports = {clock for chain in chains for clock in chain["clocks"] if clock in module.directions}
    clock_ports |= {port for port in module.ports if module.directions[port] == "input" and
                    re.search(r"(^|_)clk$", port)}
    used = {master for master, _, _ in module.instances}
    if args.level == "top" and args.partition and os.path.isfile(args.partition):
        used |= {master for master, _, _ in partition.instances}
    shim_path = os.path.join(args.out, "cell_flavours.v")
    with open(shim_path, "w") as handle:
        handle.write("\n".join(shim_cells(used, cell_pins)))
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(module, chains, clock_ports))
    macro_modules = set(kit_pins(args.macros))
    missing = sorted({kit_base(master) for master in used
                     if kit_base(master) not in cell_pins and master not in blocks and master not in macro_modules})
    if missing:
        print("FAIL cell models: no model for %s" % ", ".join(missing[:8]))
        failed.append("cell models")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in cells + [os.path.abspath(path) for path in args.macros + block_sources] + \
                [os.path.abspath(shim_path), os.path.abspath(args.netlist), os.path.abspath(bench_path)]:
            handle.write(path + "\n")

    if not args.simulator:
        for chain in chains:
            state = "PASS" if not chain["trace_problems"] else "FAIL"
            print("%s chain %d: traced, %d flops, inverts %d%s" % (
                state, chain["index"], chain["length"], chain["inverts"],
                ", " + "; ".join(chain["trace_problems"]) if chain["trace_problems"] else ""))
        return 1 if failed or any(chain["trace_problems"] for chain in chains) else 0

    # shift
    log_path = os.path.join(args.out, "sim.log")
    status, text = run_simulator(args.simulator, log_path)
    results = {int(match.group(1)): match for match in re.finditer(
        r"^CHAIN (\d+) (PASS|FAIL) length (-?\d+) inverts (\d+) measured (-?\d+) inverts (\d+) marker (-?\d+)"
        r"(?: mismatches (\d+) unknown (\d+) first (-?\d+))?", text, re.M)}
    verdict = re.search(r"SCAN SHIFT (PASS|FAIL)", text)
    bad_chains = 0
    for chain in chains:
        index = chain["index"]
        result = results.get(index)
        problems = list(chain["trace_problems"])
        if result is None:
            problems.append("no result from the simulation")
            shifted = "not shifted"
        else:
            carried = int(result.group(7))
            if int(result.group(5)) < 0:
                shifted = "no marker at scan_out"
            else:
                shifted = "marker after %s cycles, inverts %s" % (result.group(5), result.group(6))
                if carried != index:
                    shifted += ", chain %d's marker" % carried
            if result.group(2) == "FAIL":
                problems.append("shift failed: %s of the compared bits wrong (%s unknown), first at cycle %s" % (
                    result.group(8), result.group(9), result.group(10)) if int(result.group(3)) >= 0 else
                    "shift not compared, the trace failed")
        state = "PASS" if not problems else "FAIL"
        bad_chains += bool(problems)
        print("%s chain %d: %d flops, inverts %d, clock %s, %s%s" % (
            state, index, chain["length"], chain["inverts"], "/".join(chain["clocks"]) or "-", shifted,
            "; " + "; ".join(problems) if problems else ""))
    if status != 0 or not verdict:
        print("FAIL simulation: status %d, %s, see %s" % (
            status, "verdict %s" % verdict.group(1) if verdict else "no verdict", log_path))
        for line in [line for line in text.splitlines() if re.search(r"error", line, re.I)][:6]:
            print("    %s" % line.strip())
        failed.append("simulation")
    if bad_chains:
        failed.append("%d chains" % bad_chains)

    lengths = [chain["length"] for chain in chains if not chain["error"]]
    if failed:
        print("scan shift of %s: FAIL (%s)" % (top_name, ", ".join(failed)))
        return 1
    print("scan shift of %s: all %d chains passed, %d to %d flops" % (
        top_name, len(chains), min(lengths), max(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
