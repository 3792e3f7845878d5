#!/usr/bin/env python3
import argparse
import ast
import collections
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# targets of the specification
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL = 12.0
SOUTH_MARGIN = 10.0
NOTCH_CORNER_TOLERANCE = 1.0
EDGE_TOLERANCE = 0.05
MAX_SLVT = 25.0
MAX_CHAIN = 600
MIN_PIN_CHANNEL = 5.0
BANK_ROW_OFFSET = 5.0
TOP_LAYER = {"partition": "M5", "top": "M7"}

PHYSICAL_ONLY = ("FILLER", "DECAP")
TAPS = ("TAPCELL",)
REPEATERS = ("BUF", "INV", "CKINV", "HB")
FLOPS = ("DFF", "SDF")
SCAN_FLOPS = ("SDF",)
# spare flops stay out of the chains until a metal fix uses them and stitches them in
SPARE_FLOP = re.compile(r"spare_\d+_dff_\d+$")

PARTITION_SIDES = [
    ("north", r"(rec_valid|rec_data|close_valid|close_batch|close_table|credit|drained|stat_addr|stat_clear|stat_rdata"
              r"|clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?"),
    ("south", r"(uk_valid|uk_ready|uk_data|im_valid|im_ready|im_data)(\[\d+\])?"),
]
TOP_SIDES = [
    ("west", r"(s_axis_\w+|ring_in_\w+|ring_out_\w+|clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode"
             r"|scan_in|scan_out)(\[\d+\])?"),
    ("south", r"(uk|im)[0-3]_(valid|ready|data)(\[\d+\])?"),
]


class ParseError(Exception):
    pass


class CheckError(Exception):
    pass


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.pin_box = None


def read_lefs(paths):
    masters = {}
    sites = {}
    vias = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError("LEF %s not found" % path)
        master = None
        site = None
        via = None
        pin = None
        in_port = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                key = words[0]
                if via is not None:
                    if key == "LAYER" and words[1] in LAYERS:
                        vias[via].append(words[1])
                    elif key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue
                if site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END":
                        site = None
                    continue
                if master is None:
                    if key == "MACRO":
                        master = Master(words[1])
                        masters[master.name] = master
                    elif key == "SITE":
                        site = words[1]
                    elif key == "VIA":
                        via = words[1]
                        vias[via] = []
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        master.pins[pin]["direction"] = words[1]
                    elif key == "USE":
                        master.pins[pin]["use"] = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif key == "RECT" and in_port:
                        try:
                            box = [float(value) for value in words[1:5]]
                        except ValueError:
                            raise ParseError("%s:%d: unreadable RECT" % (path, number))
                        if master.pins[pin]["use"] == "SIGNAL":
                            master.pin_box = merge(master.pin_box, box)
                    elif key == "END" and len(words) == 1:
                        in_port = False
                    elif key == "END" and words[1] == pin:
                        pin = None
                    continue
                if key == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
        if master is not None or pin is not None:
            raise ParseError("LEF %s ends inside a macro" % path)
    return masters, sites, vias


def merge(box, other):
    if box is None:
        return list(other)
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


# design exchange format

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.die_points = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_wires = []
        self.scanchains = None
        self.sections = set()
        self.vias = {}


SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "FILLS",
                    "COMPONENTMASKSHIFT", "SLOTS", "PINPROPERTIES", "EXTENSION"}
PARSED_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path, vias):
    if not os.path.isfile(path):
        raise ParseError("DEF %s not found" % path)
    design = Design()
    design.vias = dict(vias)
    section = None
    declared = None
    count = 0
    tokens = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if "#" in line:
                line = re.sub(r"(^|\s)#.*", "", line)
            words = line.split()
            if not words:
                continue
            if not tokens:
                start = number
                if section is None and words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    return finish(design, path)
                if section is not None and words[0] == "END":
                    if len(words) < 2 or words[1] != section:
                        raise ParseError("%s:%d: END %s inside %s" % (path, number, " ".join(words[1:]), section))
                    if declared is not None and count != declared:
                        raise ParseError("%s:%d: %s declares %d items and holds %d" % (path, number, section,
                                                                                      declared, count))
                    section = None
                    continue
                if section is None:
                    if words[0] in SKIPPED_SECTIONS or words[0] in PARSED_SECTIONS:
                        section = words[0]
                        design.sections.add(section)
                        declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                        count = 0
                        if section == "SCANCHAINS":
                            design.scanchains = []
                        if section == "PROPERTYDEFINITIONS" or words[-1] == ";":
                            continue
                    elif words[0] not in SIMPLE_STATEMENTS:
                        raise ParseError("%s:%d: unknown statement %s" % (path, number, words[0]))
            tokens.extend(words)
            if tokens[-1] != ";":
                continue
            statement = tokens[:-1]
            tokens = []
            if section is not None and statement and statement[0] == "-":
                count += 1
            try:
                if section is None:
                    simple(design, statement)
                elif section in PARSED_SECTIONS:
                    if statement[0] != "-":
                        raise ParseError("statement does not start with -")
                    PARSERS[section](design, statement)
            except (ParseError, IndexError, ValueError, TypeError, KeyError) as error:
                raise ParseError("%s:%d: cannot read %s statement: %s" % (path, start, section or statement[0],
                                                                          error))
    raise ParseError("%s ends without END DESIGN" % path)


def finish(design, path):
    for needed in ("units", "die"):
        if getattr(design, needed) is None:
            raise ParseError("%s has no %s" % (path, needed.upper()))
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.sections:
            raise ParseError("%s has no %s section" % (path, section))
    return design


def simple(design, words):
    key = words[0]
    if key == "DESIGN":
        design.name = words[1]
    elif key == "UNITS":
        design.units = float(words[3])
    elif key == "DIEAREA":
        points = points_of(words[1:], design)
        design.die_points = points
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif key == "ROW":
        design.rows.append({"site": words[2], "x": float(words[3]) / design.units,
                            "y": float(words[4]) / design.units, "orient": words[5],
                            "count": row_count(words)})


def row_count(words):
    if len(words) > 6 and words[6] == "DO":
        return int(words[7]), int(words[9])
    return 1, 1


def points_of(words, design):
    points = []
    index = 0
    previous = (None, None)
    while index < len(words):
        if words[index] != "(":
            raise ParseError("expected ( at %r" % words[index])
        x = previous[0] if words[index + 1] == "*" else float(words[index + 1]) / design.units
        y = previous[1] if words[index + 2] == "*" else float(words[index + 2]) / design.units
        end = words.index(")", index)
        points.append((x, y))
        previous = (x, y)
        index = end + 1
    return points


def options(words, start):
    # splits "+ KEY values ..." groups after the statement's head
    groups = []
    index = start
    while index < len(words):
        if words[index] != "+":
            raise ParseError("expected + at %r" % words[index])
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        groups.append(words[index + 1:end])
        index = end
    return groups


def placement(group, design):
    if group[0] == "UNPLACED":
        return None
    if group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
        raise ParseError("bad placement %s" % " ".join(group))
    return float(group[2]) / design.units, float(group[3]) / design.units, group[5]


def parse_via(design, words):
    design.vias[words[1]] = sorted({word for word in words[2:] if word in LAYERS}, key=LAYERS.index)


def parse_component(design, words):
    name, master = words[1], words[2]
    component = {"master": master, "place": None, "status": "UNPLACED"}
    for group in options(words, 3):
        key = group[0]
        if key in ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED"):
            component["status"] = key
            component["place"] = placement(group, design)
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT",
                     "GENERATE"):
            continue
        else:
            raise ParseError("unknown component option %s" % key)
    design.components[name] = component


def parse_pin(design, words):
    name = words[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    for group in options(words, 2):
        key = group[0]
        if key == "NET":
            pin["net"] = group[1]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = group[1]
        elif key == "USE":
            pin["use"] = group[1]
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if key == "VIA":
                continue
            layer = group[1]
            rest = group[2:]
            while rest and rest[0] != "(":
                rest = rest[2:] if rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else rest[1:]
            points = points_of(rest, design)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["place"] = placement(group, design)
        elif key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                                   "PROPERTY"):
            continue
        else:
            raise ParseError("unknown pin option %s" % key)
    design.pins[name] = pin


def parse_blockage(design, words):
    blockage = {"layer": None, "placement": False, "soft": False, "partial": None, "component": None,
                "rects": []}
    index = 1
    if words[index] == "LAYER":
        blockage["layer"] = words[index + 1]
        index += 2
    elif words[index] == "PLACEMENT":
        blockage["placement"] = True
        index += 1
    else:
        raise ParseError("unknown blockage %s" % words[index])
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key == "SOFT":
                blockage["soft"] = True
                index += 2
            elif key == "PARTIAL":
                blockage["partial"] = float(words[index + 2])
                index += 3
            elif key == "COMPONENT":
                blockage["component"] = words[index + 2]
                index += 3
            elif key in ("SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 3
            elif key in ("PUSHDOWN", "EXCEPTPGNET", "SLOTS", "FILLS"):
                index += 2
            else:
                raise ParseError("unknown blockage option %s" % key)
        elif word in ("RECT", "POLYGON"):
            end = index + 1
            while end < len(words) and words[end] == "(":
                end = words.index(")", end) + 1
            points = points_of(words[index + 1:end], design)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            blockage["rects"].append((min(xs), min(ys), max(xs), max(ys)))
            index = end
        else:
            raise ParseError("unexpected %s in a blockage" % word)
    design.blockages.append(blockage)


def route_shapes(words, design, special):
    # centre lines of one ROUTED/FIXED/COVER/NEW run as (layer, x1, y1, x2, y2), vias as points on each
    # of their metal layers
    wires = []
    layer = words[0]
    index = 2 if special else 1
    current = None
    joined = False
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            x = current[0] if words[index + 1] == "*" else float(words[index + 1]) / design.units
            y = current[1] if words[index + 2] == "*" else float(words[index + 2]) / design.units
            if joined:
                wires.append((layer, current[0], current[1], x, y))
            current = (x, y)
            joined = True
            index = end + 1
        elif word == "VIRTUAL":
            joined = False
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word == "RECT":
            end = words.index(")", index)
            box = [float(value) / design.units for value in words[index + 2:end]]
            wires.append((layer, current[0] + box[0], current[1] + box[1], current[0] + box[2],
                          current[1] + box[3]))
            index = end + 1
        elif word == "DO":
            index += 7
        else:
            if current is None:
                raise ParseError("via %s before any point" % word)
            metals = design.vias.get(word)
            if not metals:
                raise ParseError("via %s has no definition" % word)
            for metal in metals:
                wires.append((metal, current[0], current[1], current[0], current[1]))
            others = [metal for metal in metals if metal != layer]
            if layer in metals and len(others) == 1:
                layer = others[0]
            elif index + 1 < len(words) and words[index + 1] == "(":
                raise ParseError("wire goes on after via %s, whose layers %s do not follow %s"
                                 % (word, metals, layer))
            index += 1
    return wires


def runs(group):
    # a routing group "ROUTED layer ... NEW layer ..." split into runs
    result = []
    run = []
    for word in group[1:]:
        if word == "NEW":
            result.append(run)
            run = []
        else:
            run.append(word)
    result.append(run)
    return result


def parse_net(design, words):
    name = words[1]
    net = {"conns": [], "use": "SIGNAL", "wires": []}
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        parts = words[index + 1:end]
        if len(parts) < 2:
            raise ParseError("short connection in net %s" % name)
        net["conns"].append((parts[0], parts[1]))
        index = end + 1
    for group in options(words, index):
        key = group[0]
        if key == "USE":
            net["use"] = group[1]
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            for run in runs(group):
                net["wires"].extend(route_shapes(run, design, special=False))
        elif key in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                     "FREQUENCY", "XTALK", "PROPERTY", "SHIELDNET", "VPIN", "SUBNET", "SYNTHESIZED"):
            if key in ("VPIN", "SUBNET"):
                raise ParseError("net option %s is not read" % key)
            continue
        else:
            raise ParseError("unknown net option %s" % key)
    design.nets[name] = net


def parse_special_net(design, words):
    name = words[1]
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    routes = []
    route = None
    for group in options(words, index):
        key = group[0]
        if key in ("SHAPE", "MASK", "STYLE") and route is not None:
            route.extend(group)
            continue
        route = None
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            route = ["X"] + (group[2:] if key == "SHIELD" else group[1:])
            routes.append(route)
        elif key in ("RECT", "POLYGON"):
            points = points_of(group[2:], design)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            design.special_wires.append((name, group[1], min(xs), min(ys), max(xs), max(ys)))
        elif key in ("USE", "VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT",
                     "PROPERTY", "VIA"):
            continue
        else:
            raise ParseError("unknown special net option %s" % key)
    for route in routes:
        for run in runs(route):
            for wire in route_shapes(run, design, special=True):
                design.special_wires.append((name,) + wire)


def parse_scanchain(design, words):
    chain = {"name": words[1], "start": None, "stop": None, "flops": []}
    for group in options(words, 2):
        key = group[0]
        if key == "START":
            chain["start"] = (group[1], group[2] if len(group) > 2 else None)
        elif key == "STOP":
            chain["stop"] = (group[1], group[2] if len(group) > 2 else None)
        elif key in ("FLOATING", "ORDERED"):
            index = 1
            while index < len(group):
                chain["flops"].append(group[index])
                index += 1
                while index < len(group) and group[index] == "(":
                    index = group.index(")", index) + 1
        elif key in ("COMMONSCANPINS", "PARTITION"):
            continue
        else:
            raise ParseError("unknown scan chain option %s" % key)
    if chain["start"] is None or chain["stop"] is None:
        raise ParseError("scan chain %s lacks START or STOP" % chain["name"])
    design.scanchains.append(chain)


PARSERS = {
    "VIAS": parse_via,
    "COMPONENTS": parse_component,
    "PINS": parse_pin,
    "BLOCKAGES": parse_blockage,
    "NETS": parse_net,
    "SPECIALNETS": parse_special_net,
    "SCANCHAINS": parse_scanchain,
}


# geometry

def oriented_size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


def component_box(component, masters):
    master = masters[component["master"]]
    x, y, orient = component["place"]
    width, height = oriented_size(master, orient)
    return (x, y, x + width, y + height)


def transform(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    mapped = []
    for x, y in corners:
        mapped.append({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
                       "FW": (y, x), "FE": (-y, -x)}[orient])
    xs = [x for x, _ in mapped]
    ys = [y for _, y in mapped]
    return (min(xs), min(ys), max(xs), max(ys))


def pin_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for layer, shape in port["shapes"]:
            local = transform(shape, orient)
            boxes.append((layer, (x + local[0], y + local[1], x + local[2], y + local[3])))
    return boxes


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def covers(outer, inner, tolerance=1e-3):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def layer_index(layer):
    if layer not in LAYERS:
        raise CheckError("unknown layer %s" % layer)
    return LAYERS.index(layer)


def is_bus_bit(name, base):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return bool(match) and match.group(1) == base


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def short_list(items, count=5):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (" and %d more" % (len(items) - count) if len(items) > count else "")


# settings of the flow and the RTL

def package_parameters(path):
    if not os.path.isfile(path):
        raise CheckError("package %s not found" % path)
    text = open(path).read()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = evaluate(expression, values)
    return values


def evaluate(expression, values):
    # SystemVerilog's $clog2 is read as a call of clog2, the bits that count to its argument
    try:
        tree = ast.parse(expression.strip().replace("$clog2(", "clog2("), mode="eval")
    except SyntaxError:
        raise CheckError("cannot evaluate %s" % expression.strip())

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in values:
            return values[node.id]
        if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "clog2"
                and len(node.args) == 1 and not node.keywords):
            argument = walk(node.args[0])
            if argument < 1:
                raise CheckError("cannot evaluate %s" % expression.strip())
            return (argument - 1).bit_length()
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult)):
            left, right = walk(node.left), walk(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right}[type(node.op)]
        raise CheckError("cannot evaluate %s" % expression.strip())

    return walk(tree)


def make_setting(paths, name):
    found = []
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("settings file %s not found" % path)
        for line in open(path):
            match = re.match(r"^\s*(?:export\s+)?%s\s*[?:]?=\s*(.*?)\s*$" % name, line)
            if match:
                found.append((path, match.group(1)))
    return found


def tcl_routing_layers(paths):
    found = []
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("settings file %s not found" % path)
        for line in open(path):
            if line.strip().startswith("#"):
                continue
            for flag in ("-signal", "-clock", "-top_routing_layer", "-max_routing_layer"):
                for match in re.finditer(r"%s\s+(?:M\d+-)?(M\d+)" % flag, line):
                    found.append((os.path.relpath(path, ROOT), flag, match.group(1)))
    return found


# report

class Report:
    def __init__(self):
        self.failed = []

    def __call__(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed.append(name)

    def run(self, name, function, *args):
        try:
            function(self, *args)
        except CheckError as error:
            self(name, False, "cannot run: %s" % error)
        except (KeyError, IndexError, ValueError, TypeError, ZeroDivisionError) as error:
            self(name, False, "cannot run: %s: %s" % (type(error).__name__, error))


# checks of both levels

def cell_classes(design, masters):
    missing = sorted({component["master"] for component in design.components.values()
                      if component["master"] not in masters})
    if missing:
        raise CheckError("no LEF for %s" % short_list(missing))
    logic = []
    taps = []
    macros = []
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") or master.kind.startswith("RING") or master.kind.startswith("PAD"):
            macros.append(name)
        elif component["master"].startswith(PHYSICAL_ONLY):
            continue
        elif component["master"].startswith(TAPS) or "WELLTAP" in master.kind or "ENDCAP" in master.kind:
            taps.append(name)
        else:
            logic.append(name)
    return logic, taps, macros


def check_slvt(report, design, masters):
    logic, _, _ = cell_classes(design, masters)
    if not logic:
        raise CheckError("no standard cells in the DEF")
    slvt = [name for name in logic if design.components[name]["master"].endswith("_SL")]
    share = 100.0 * len(slvt) / len(logic)
    report("slvt share", share <= MAX_SLVT,
           "%.1f%% of %d standard cells (fillers, decaps, taps and macros aside) are SLVT, limit %.0f%%"
           % (share, len(logic), MAX_SLVT))


def check_unplaced(report, design):
    loose = [name for name, component in design.components.items() if component["place"] is None]
    report("placed", not loose, "%d components unplaced%s" % (len(loose), ": " + short_list(loose) if loose
                                                               else ""))


def check_routing_layers(report, design, level, settings):
    limit = TOP_LAYER[level]
    limit_index = layer_index(limit)

    # flow settings
    if level == "partition":
        found = make_setting(settings, "MAX_ROUTING_LAYER")
        found = [(os.path.relpath(path, ROOT), "MAX_ROUTING_LAYER", value) for path, value in found]
    else:
        found = tcl_routing_layers(settings)
    if not found:
        raise CheckError("no routing layer setting in %s" % short_list(os.path.relpath(path, ROOT)
                                                                       for path in settings))
    high = [item for item in found if layer_index(item[2]) > limit_index]
    report("layer settings", not high,
           "%s above %s" % (short_list("%s %s %s" % item for item in high), limit) if high
           else "%d settings of the flow stop at or below %s" % (len(found), limit))

    # signal wires, where routed
    counts = collections.Counter()
    for name, net in design.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for wire in net["wires"]:
            counts[wire[0]] += 1
    above = {layer: count for layer, count in counts.items() if layer_index(layer) > limit_index}
    if counts:
        report("signal layers", not above,
               "signal wires above %s: %s" % (limit, dict(sorted(above.items()))) if above
               else "signal wires on %s, none above %s" % (" ".join(sorted(counts, key=layer_index)), limit))
    else:
        print("NOTE signal layers: the DEF has no routed signal wires, so the flow settings above stand for them")

    # supply wires and pins
    supply = collections.Counter(wire[1] for wire in design.special_wires)
    above = {layer: count for layer, count in supply.items() if layer_index(layer) > limit_index}
    report("supply layers", bool(supply) and not above,
           "no supply wires in the DEF" if not supply else
           "supply wires above %s: %s" % (limit, above) if above else
           "supply wires on %s" % " ".join(sorted(supply, key=layer_index)))
    high_pins = [name for name, pin in design.pins.items()
                 if any(layer_index(layer) > limit_index for layer, _ in pin_boxes(pin))]
    report("pin layers", not high_pins, "%d pins above %s%s" % (len(high_pins), limit,
                                                                ": " + short_list(high_pins) if high_pins else ""))


def check_pin_sides(report, design, rules):
    die = design.die
    wrong = []
    counts = collections.Counter()
    for name, pin in sorted(design.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = None
        for side, pattern in rules:
            if re.fullmatch(pattern, name):
                wanted = side
                break
        boxes = pin_boxes(pin)
        if wanted is None:
            wrong.append("%s has no side in the floorplan" % name)
            continue
        if not boxes:
            wrong.append("%s is not placed" % name)
            continue
        sides = set()
        for _, box in boxes:
            if box[0] <= die[0] + EDGE_TOLERANCE:
                sides.add("west")
            if box[2] >= die[2] - EDGE_TOLERANCE:
                sides.add("east")
            if box[1] <= die[1] + EDGE_TOLERANCE:
                sides.add("south")
            if box[3] >= die[3] - EDGE_TOLERANCE:
                sides.add("north")
        if sides != {wanted}:
            wrong.append("%s on %s, wanted %s" % (name, " and ".join(sorted(sides)) or "no edge", wanted))
        else:
            counts[wanted] += 1
    report("pin sides", not wrong, "; ".join(wrong[:8]) + (" and %d more" % (len(wrong) - 8) if len(wrong) > 8
                                                           else "") if wrong else
           ", ".join("%d on the %s edge" % (count, side) for side, count in sorted(counts.items())))


def pin_centre(pin):
    boxes = [box for _, box in pin_boxes(pin)]
    if not boxes:
        raise CheckError("pin without a place")
    box = boxes[0]
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def connectivity(design, masters):
    # pin of an instance to its net, drivers and loads of every net
    net_of = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net_name, net in design.nets.items():
        for inst, pin in net["conns"]:
            net_of[(inst, pin)] = net_name
            if inst == "PIN":
                port = design.pins.get(pin)
                if port is None:
                    raise CheckError("net %s names a missing port %s" % (net_name, pin))
                if port["direction"] == "OUTPUT":
                    loads[net_name].append((inst, pin))
                else:
                    drivers[net_name].append((inst, pin))
                continue
            component = design.components.get(inst)
            if component is None:
                raise CheckError("net %s names a missing instance %s" % (net_name, inst))
            master = masters[component["master"]]
            if pin not in master.pins:
                raise CheckError("%s has no pin %s in its LEF" % (component["master"], pin))
            direction = master.pins[pin]["direction"]
            if direction is None:
                raise CheckError("pin %s of %s has no direction in its LEF" % (pin, component["master"]))
            if direction == "OUTPUT":
                drivers[net_name].append((inst, pin))
            elif direction == "INPUT":
                loads[net_name].append((inst, pin))
    return net_of, drivers, loads


def repeater_pins(design, inst):
    master = design.components[inst]["master"]
    if master.startswith(REPEATERS):
        return "A", "Y"
    return None


def clock_root(design, net_of, drivers, net, cache):
    seen = []
    root = None
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        seen.append(net)
        sources = drivers.get(net, [])
        if len(sources) != 1:
            break
        inst, pin = sources[0]
        if inst == "PIN":
            root = pin
            break
        master = design.components[inst]["master"]
        if master.startswith("ICG"):
            net = net_of.get((inst, "CLK"))
        elif repeater_pins(design, inst):
            net = net_of.get((inst, "A"))
        else:
            break
        if net in seen:
            break
    for item in seen:
        cache[item] = root
    return root


def forward(design, net_of, loads, net):
    # loads reached through buffers and inverters
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if inst != "PIN" and repeater_pins(design, inst) and pin == "A":
                output = net_of.get((inst, "Y"))
                if output:
                    pending.append(output)
            else:
                reached.append((inst, pin))
    return reached


def backward_port(design, net_of, drivers, net):
    for _ in range(256):
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None
        inst, pin = sources[0]
        if inst == "PIN":
            return pin
        if not repeater_pins(design, inst):
            return None
        net = net_of.get((inst, "A"))
        if net is None:
            return None
    return None


def check_scan(report, design, masters, level, declared, partition_chains):
    logic, _, macros = cell_classes(design, masters)
    flops = [name for name in logic if design.components[name]["master"].startswith(FLOPS)]
    net_of, drivers, loads = connectivity(design, masters)

    # a spare flop is exempt only while nothing reads it
    free = set()
    for name in flops:
        if not SPARE_FLOP.match(name):
            continue
        outputs = [pin for pin, info in masters[design.components[name]["master"]].pins.items()
                   if info["direction"] == "OUTPUT"]
        if not any(loads.get(net_of.get((name, pin))) for pin in outputs):
            free.add(name)
    scan_flops = {name for name in flops if design.components[name]["master"].startswith(SCAN_FLOPS)} - free
    plain = [name for name in flops if name not in scan_flops and "sync_stage" not in name and name not in free]
    used = len([name for name in flops if SPARE_FLOP.match(name) and name not in free])
    stages = len(flops) - len(scan_flops) - len(free) - len(plain)
    report("scan flops", not plain, "%d scan flops, %d synchronizer stages, %d spare flops free and %d used, "
           "%d other plain flops%s" % (len(scan_flops), stages, len(free), used, len(plain),
                                      ": " + short_list(plain) if plain else ""))

    ports_in = sorted((name for name in design.pins if is_bus_bit(name, "scan_in")), key=bit_index)
    ports_out = sorted((name for name in design.pins if is_bus_bit(name, "scan_out")), key=bit_index)
    report("chain count", len(ports_in) == declared and len(ports_out) == declared,
           "%d scan_in and %d scan_out ports, the RTL declares %d chains"
           % (len(ports_in), len(ports_out), declared))
    needed = -(-len(scan_flops) // MAX_CHAIN)
    if level == "top":
        partition_pins = masters["ddu_partition"].pins
        partition_chains = len([pin for pin in partition_pins if is_bus_bit(pin, "scan_in")])
    own_chains = len(ports_in) - partition_chains * len(partition_instances(design, masters))
    report("chains for the flops", own_chains >= needed,
           "%d scan flops need at least %d chains of at most %d, the level has %d of its own"
           % (len(scan_flops), needed, MAX_CHAIN, own_chains))

    # scan enable
    cache = {}
    loose = []
    for flop in sorted(scan_flops):
        net = net_of.get((flop, "SE"))
        if net not in cache:
            cache[net] = backward_port(design, net_of, drivers, net) if net else None
        if cache[net] != "scan_en":
            loose.append(flop)
    report("scan enable", not loose, "%d of %d scan flops take SE from scan_en%s"
           % (len(scan_flops) - len(loose), len(scan_flops), "; not: " + short_list(loose) if loose else ""))

    if design.scanchains is not None:
        chains = chains_from_section(design, ports_in)
        source = "SCANCHAINS section"
    else:
        chains = chains_from_netlist(design, masters, net_of, loads, ports_in, level, partition_chains)
        source = "SI and QN connections"

    clocks = {}
    roots = {}
    for flop in scan_flops:
        net = net_of.get((flop, "CLK"))
        roots[flop] = clock_root(design, net_of, drivers, net, clocks) if net else None

    in_chains = collections.Counter()
    problems = []
    lengths = []
    for index, port in enumerate(ports_in):
        chain = chains[port]
        for flop in chain["flops"]:
            in_chains[flop] += 1
        lengths.append(len(chain["flops"]))
        if chain["error"]:
            problems.append("%s: %s" % (port, chain["error"]))
            continue
        wanted_end = "scan_out[%d]" % bit_index(port)
        if chain["end"] != wanted_end:
            problems.append("%s ends at %s, not %s" % (port, chain["end"], wanted_end))
        if len(chain["flops"]) > MAX_CHAIN:
            problems.append("%s has %d flops, more than %d" % (port, len(chain["flops"]), MAX_CHAIN))
        domains = {roots.get(flop) for flop in chain["flops"]}
        if chain.get("partition"):
            domains.add("clk")
        if None in domains:
            unknown = [flop for flop in chain["flops"] if roots.get(flop) is None]
            problems.append("%s has %d flops whose clock reaches no port, e.g. %s"
                            % (port, len(unknown), unknown[0]))
        elif len(domains) > 1:
            problems.append("%s mixes clocks %s" % (port, " and ".join(sorted(domains))))
        if not chain["flops"] and not chain.get("partition"):
            problems.append("%s holds no flops" % port)
    through = sum(1 for port in ports_in if chains[port].get("partition"))
    own = [length for port, length in zip(ports_in, lengths) if not chains[port].get("partition")]
    report("chains", not problems,
           "; ".join(problems[:8]) + (" and %d more" % (len(problems) - 8) if len(problems) > 8 else "")
           if problems else "%d chains from the %s, scan_in[i] to scan_out[i], one clock each%s, %d of the "
           "level's own with %d to %d flops" % (len(ports_in), source, ", %d through the partitions" % through
                                                if through else "", len(own), min(own, default=0),
                                                max(own, default=0)))
    outside = sorted(scan_flops - set(in_chains))
    twice = sorted(flop for flop, count in in_chains.items() if count > 1)
    report("chain membership", not outside and not twice,
           "%d of %d scan flops in exactly one chain%s%s"
           % (len(scan_flops) - len(outside) - len(twice), len(scan_flops),
              "; outside every chain: " + short_list(outside) if outside else "",
              "; in several: " + short_list(twice) if twice else ""))


def partition_instances(design, masters):
    return sorted((name for name, component in design.components.items()
                   if component["master"] == "ddu_partition"), key=lambda name: int(re.findall(r"\d+", name)[-1]))


def chains_from_section(design, ports_in):
    chains = {}
    by_start = {}
    for chain in design.scanchains:
        start = chain["start"]
        if start[0] == "PIN":
            by_start[start[1]] = chain
    for port in ports_in:
        chain = by_start.get(port)
        if chain is None:
            chains[port] = {"flops": [], "end": None, "error": "no chain starts there"}
            continue
        stop = chain["stop"]
        chains[port] = {"flops": list(chain["flops"]), "end": stop[1] if stop[0] == "PIN" else stop[0],
                        "error": None}
    return chains


def chains_from_netlist(design, masters, net_of, loads, ports_in, level, partition_chains):
    chains = {}
    parts = partition_instances(design, masters) if level == "top" else []
    for port in ports_in:
        chain = {"flops": [], "end": None, "error": None, "partition": None}
        chains[port] = chain
        net = net_of.get(("PIN", port))
        visited = set()
        while True:
            if net is None:
                chain["error"] = "open after %d flops" % len(chain["flops"])
                break
            reached = forward(design, net_of, loads, net)
            scan_inputs = [(inst, pin) for inst, pin in reached
                           if inst != "PIN" and (pin == "SI" and design.components[inst]["master"]
                                                 .startswith(SCAN_FLOPS)
                                                 or inst in parts and is_bus_bit(pin, "scan_in"))]
            ends = [pin for inst, pin in reached if inst == "PIN" and is_bus_bit(pin, "scan_out")]
            if len(scan_inputs) > 1:
                chain["error"] = "forks after %d flops into %s" % (len(chain["flops"]),
                                                                   short_list(inst for inst, _ in scan_inputs))
                break
            if not scan_inputs:
                if len(ends) == 1:
                    chain["end"] = ends[0]
                elif ends:
                    chain["error"] = "reaches several scan outputs %s" % short_list(ends)
                else:
                    chain["error"] = "stops after %d flops at net %s" % (len(chain["flops"]), net)
                break
            inst, pin = scan_inputs[0]
            if inst in visited:
                chain["error"] = "loops back to %s" % inst
                break
            visited.add(inst)
            if inst in parts:
                # through a partition's own chain, which its own check holds
                stack = parts.index(inst)
                wanted = "scan_in[%d]" % (bit_index(port) - stack * partition_chains)
                if pin != wanted or chain["partition"]:
                    chain["error"] = "enters %s at %s, wanted %s" % (inst, pin, wanted)
                    break
                chain["partition"] = inst
                net = net_of.get((inst, "scan_out[%d]" % bit_index(pin)))
                continue
            chain["flops"].append(inst)
            outputs = [name for name, info in masters[design.components[inst]["master"]].pins.items()
                       if info["direction"] == "OUTPUT"]
            nets = [net_of[(inst, name)] for name in outputs if (inst, name) in net_of]
            net = nets[0] if len(nets) == 1 else None
        if level == "top":
            stack = bit_index(port) // partition_chains
            if stack < len(parts) and not chain["error"] and chain["partition"] != parts[stack]:
                chain["error"] = "should pass through %s" % parts[stack]
    return chains


# partition checks

def check_partition_outline(report, design, masters):
    points = design.die_points
    rectangle = len(points) == 2 or (len(points) == 4 and len({x for x, _ in points}) == 2
                                    and len({y for _, y in points}) == 2)
    die = design.die
    report("outline", rectangle, "die %.3f x %.3f um, %s" % (die[2] - die[0], die[3] - die[1],
                                                              "a rectangle" if rectangle
                                                              else "%d corners, not a rectangle" % len(points)))


def core_box(design, sites):
    if not design.rows:
        raise CheckError("no rows in the DEF")
    box = None
    for row in design.rows:
        if row["site"] not in sites:
            raise CheckError("no LEF for site %s" % row["site"])
        width, height = sites[row["site"]]
        across, up = row["count"]
        box = merge(box, (row["x"], row["y"], row["x"] + across * width, row["y"] + up * height))
    return box


def check_utilization(report, design, masters, sites):
    logic, taps, macros = cell_classes(design, masters)
    core = core_box(design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name in logic + taps + macros:
        master = masters[design.components[name]["master"]]
        used += master.width * master.height
    utilization = 100.0 * used / core_area
    text = "%.1f%%: %d standard cells, %d taps and %d macros over a %.1f x %.1f um core" % (
        utilization, len(logic), len(taps), len(macros), core[2] - core[0], core[3] - core[1])

    # the target holds on the placed database; the tree and hold repair come on top of it
    routed = any(net["wires"] for net in design.nets.values() if net["use"] not in ("POWER", "GROUND"))
    if routed:
        print("NOTE utilization after routing: %s, the target is held on the placed database" % text)
        return
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           "%s, target %.0f%% within %.0f points" % (text, UTILIZATION, UTILIZATION_TOLERANCE))


def macro_pin_side(master, orient):
    if master.pin_box is None:
        raise CheckError("%s has no signal pin shapes" % master.name)
    west = (master.pin_box[0] + master.pin_box[2]) / 2 < master.width / 2
    if orient in ("N", "FS"):
        return "west" if west else "east"
    if orient in ("FN", "S"):
        return "east" if west else "west"
    raise CheckError("%s turned to %s" % (master.name, orient))


def check_banks(report, design, masters, sites, halo):
    banks = sorted(((int(re.findall(r"\d+", name)[0]), name) for name, component in design.components.items()
                    if component["master"] == "fakeregfile_32x46"))
    if len(banks) != 8 or [index for index, _ in banks] != list(range(8)):
        raise CheckError("expected slot banks 0 to 7, found %s" % short_list(name for _, name in banks))
    core = core_box(design, sites)
    boxes = {name: component_box(design.components[name], masters) for _, name in banks}

    # orientation: bank 2k mirrored (FN) and 2k+1 upright (N), so each pair's pins face one channel
    wrong = []
    for index, name in banks:
        orient = design.components[name]["place"][2]
        wanted = "FN" if index % 2 == 0 else "N"
        if orient != wanted:
            wrong.append("bank %d is %s, wanted %s" % (index, orient, wanted))
    report("bank orientation", not wrong, "; ".join(wrong) if wrong else
           "even banks FN, odd banks N, pins of each pair facing one channel")

    rows = {round(boxes[name][1], 3) for _, name in banks}
    xs = [boxes[name][0] for _, name in banks]
    bank_height = boxes[banks[0][1]][3] - boxes[banks[0][1]][1]
    middle = min(rows) + bank_height / 2
    centre = (core[1] + core[3]) / 2
    report("bank row", len(rows) == 1 and xs == sorted(xs) and abs(middle - centre) <= BANK_ROW_OFFSET,
           "%d row(s) at y = %s, banks %s west to east, row centre %.1f um against core centre %.1f um "
           "(within %.0f um)" % (len(rows), short_list(sorted(rows)), "in order" if xs == sorted(xs) else
                                 "out of order", middle, centre, BANK_ROW_OFFSET))

    # pins face a channel
    blocked = []
    for index, name in banks:
        box = boxes[name]
        side = macro_pin_side(masters["fakeregfile_32x46"], design.components[name]["place"][2])
        if side == "west":
            neighbours = [boxes[other][2] for _, other in banks if boxes[other][2] <= box[0] + 1e-6]
            gap = box[0] - max(neighbours + [core[0]])
        else:
            neighbours = [boxes[other][0] for _, other in banks if boxes[other][0] >= box[2] - 1e-6]
            gap = min(neighbours + [core[2]]) - box[2]
        if gap < MIN_PIN_CHANNEL:
            blocked.append("bank %d pins face %s into %.2f um" % (index, side, gap))
    report("bank channels", not blocked, "; ".join(blocked) if blocked else
           "every bank's pins face a channel of at least %.0f um" % MIN_PIN_CHANNEL)

    # keep-outs around the banks
    logic, _, _ = cell_classes(design, masters)
    intruders = []
    for name in logic:
        component = design.components[name]
        if component["place"] is None:
            continue
        box = component_box(component, masters)
        for _, bank in banks:
            keep = boxes[bank]
            keep = (keep[0] - halo[0], keep[1] - halo[1], keep[2] + halo[0], keep[3] + halo[1])
            if overlap(box, keep):
                intruders.append(name)
                break
    report("bank keep-outs", not intruders, "%d standard cells within the %.2f x %.2f um halo of a bank%s"
           % (len(intruders), halo[0], halo[1], ": " + short_list(intruders) if intruders else ""))


def partition_halo(settings):
    found = make_setting(settings, "MACRO_PLACE_HALO")
    if not found:
        raise CheckError("MACRO_PLACE_HALO is not set in %s" % short_list(settings))
    values = found[-1][1].split()
    return float(values[0]), float(values[1])


# top checks

def notch_of(design):
    die = design.die
    return ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2, die[2], die[3])


def check_top_outline(report, design, masters):
    die = design.die
    notch = notch_of(design)
    rectangle = len(design.die_points) == 2
    report("outline box", rectangle, "die is the %.3f x %.3f um bounding box, notch from (%.3f, %.3f) um"
           % (die[2] - die[0], die[3] - die[1], notch[0], notch[1]))

    def blocking(blockage_filter):
        for blockage in design.blockages:
            if not blockage_filter(blockage):
                continue
            for rect in blockage["rects"]:
                if covers(rect, notch) and abs(rect[0] - notch[0]) <= NOTCH_CORNER_TOLERANCE \
                        and abs(rect[1] - notch[1]) <= NOTCH_CORNER_TOLERANCE:
                    return True
        return False

    placement = blocking(lambda blockage: blockage["placement"] and not blockage["soft"]
                         and blockage["partial"] is None and blockage["component"] is None)
    report("notch placement blockage", placement, "a hard placement blockage %s the northeast quarter"
           % ("covers" if placement else "does not cover"))
    missing = [layer for layer in LAYERS[:7]
               if not blocking(lambda blockage, layer=layer: blockage["layer"] == layer)]
    report("notch routing blockages", not missing, "routing blockages cover the notch on M1 to M7" if not missing
           else "no routing blockage over the notch on %s" % " ".join(missing))

    inside = []
    for name, component in design.components.items():
        if component["place"] is None:
            continue
        if overlap(component_box(component, masters), notch):
            inside.append(name)
    report("notch cells", not inside, "%d instances in the notch%s" % (len(inside), ": " + short_list(inside)
                                                                      if inside else ""))
    pins = []
    for name, pin in design.pins.items():
        for _, box in pin_boxes(pin):
            if box[2] > notch[0] + 1e-6 and box[3] > notch[1] + 1e-6:
                pins.append(name)
                break
    report("notch pins", not pins, "%d pins in the notch or on its edges%s" % (len(pins), ": " + short_list(pins)
                                                                               if pins else ""))

    def in_notch(x1, y1, x2, y2):
        return max(x1, x2) > notch[0] + 1e-6 and max(y1, y2) > notch[1] + 1e-6

    signal = sorted({name for name, net in design.nets.items() for wire in net["wires"] if in_notch(*wire[1:])})
    routed = any(net["wires"] for net in design.nets.values())
    if routed:
        report("notch signal wires", not signal, "%d signal nets with wires in the notch%s"
               % (len(signal), ": " + short_list(signal) if signal else ""))
    else:
        print("NOTE notch signal wires: the DEF has no routed signal wires, the routing blockages above hold them "
              "out")
    supply = collections.Counter(wire[1] for wire in design.special_wires if in_notch(*wire[2:]))
    report("notch supply wires", not supply, "supply wires in the notch on %s" % dict(sorted(supply.items()))
           if supply else "no supply wire in the notch")


def check_partition_row(report, design, masters):
    parts = partition_instances(design, masters)
    if len(parts) != 4:
        raise CheckError("expected four partitions, found %s" % short_list(parts))
    boxes = [component_box(design.components[name], masters) for name in parts]
    die = design.die
    problems = []
    if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
        problems.append("not in stack order west to east")
    if len({round(box[1], 3) for box in boxes}) != 1:
        problems.append("not in one row")
    far = [name for name, box in zip(parts, boxes) if box[1] - die[1] > SOUTH_MARGIN]
    if far:
        problems.append("%s more than %.0f um above the south edge" % (short_list(far), SOUTH_MARGIN))
    report("partition row", not problems, "; ".join(problems) if problems else
           "%s west to east, %.3f um above the south edge" % (" ".join(parts), boxes[0][1] - die[1]))

    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
    report("channels", all(0 < channel <= MAX_CHANNEL + 1e-6 for channel in channels),
           "channels of %s um, limit %.0f um" % (", ".join("%.3f" % channel for channel in channels), MAX_CHANNEL))

    wrong = ["%s is %s" % (name, design.components[name]["place"][2]) for name in parts
             if design.components[name]["place"][2] != "N"]
    report("partition orientation", not wrong, "; ".join(wrong) if wrong else "all four upright (N)")


def check_lane_buffers(report, design, masters):
    rams = sorted(((int(re.findall(r"\d+", name)[0]), name) for name, component in design.components.items()
                   if component["master"] == "fakeregfile_64x64"))
    if len(rams) != 8 or [index for index, _ in rams] != list(range(8)):
        raise CheckError("expected lane buffers 0 to 7, found %s" % short_list(name for _, name in rams))
    boxes = [component_box(design.components[name], masters) for _, name in rams]
    orients = {design.components[name]["place"][2] for _, name in rams}
    sides = {macro_pin_side(masters["fakeregfile_64x64"], orient) for orient in orients}
    in_order = [box[0] for box in boxes] == sorted(box[0] for box in boxes)
    one_row = len({round(box[1], 3) for box in boxes}) == 1
    report("lane buffers", orients == {"N"} and in_order and one_row,
           "orientation %s (pins %s), %s, %s" % (" ".join(sorted(orients)), " ".join(sorted(sides)),
                                                "lane 0 westmost in lane order" if in_order else "out of lane order",
                                                "one row" if one_row else "several rows"))


def check_top_pins(report, design, masters):
    check_pin_sides(report, design, TOP_SIDES)
    spans = []
    problems = []
    for stack in range(4):
        names = [name for name in design.pins if re.fullmatch(r"(uk|im)%d_\w+(\[\d+\])?" % stack, name)]
        if len(names) != 380:
            problems.append("stack %d has %d south pins, wanted 380" % (stack, len(names)))
        if not names:
            continue
        xs = [pin_centre(design.pins[name])[0] for name in names]
        spans.append((min(xs), max(xs)))
    for index in range(len(spans) - 1):
        if spans[index][1] >= spans[index + 1][0]:
            problems.append("stacks %d and %d overlap on the south edge" % (index, index + 1))
    parts = partition_instances(design, masters)
    for stack, span in enumerate(spans):
        if stack < len(parts):
            box = component_box(design.components[parts[stack]], masters)
            if span[0] < box[0] - EDGE_TOLERANCE or span[1] > box[2] + EDGE_TOLERANCE:
                problems.append("stack %d pins reach beyond %s" % (stack, parts[stack]))
    report("stack order", not problems, "; ".join(problems) if problems else
           "stack pins west to east, each under its own partition: %s"
           % ", ".join("%.1f-%.1f um" % span for span in spans))
    test = [pin_centre(design.pins[name])[1] for name in design.pins
            if re.fullmatch(r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])", name)]
    loader = [pin_centre(design.pins[name])[1] for name in design.pins if name.startswith("s_axis_")]
    if not test or not loader:
        raise CheckError("no test or loader pins")
    report("test pins", max(test) < min(loader), "test pins up to y = %.3f um, loader pins from y = %.3f um"
           % (max(test), min(loader)))


# main

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed or routed DEF")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files, cells and macros")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl/common/ddu_pkg.sv"))
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings: make includes for the partition, Tcl for the top")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef", "fakeregfile_64x64.lef")]
    if not args.lef and args.level == "top":
        lefs.append(os.path.join(ROOT, "build/ddu_top/abstract/ddu_partition.lef"))
    settings = args.settings or (
        [os.path.join(ROOT, "flow/ddu_partition/config.mk")] if args.level == "partition"
        else sorted(glob.glob(os.path.join(ROOT, "flow/ddu_top/*.tcl"))))

    try:
        masters, sites, vias = read_lefs(lefs)
        design = read_def(args.def_file, vias)
    except ParseError as error:
        print("FAIL read: %s" % error)
        return 2
    print("checking %s (%s) against the %s floorplan and scan targets" % (args.def_file, design.name, args.level))

    report = Report()
    try:
        parameters = package_parameters(args.package)
        part_chains = parameters["PART_SCAN_CHAINS"]
        declared = part_chains if args.level == "partition" else parameters["TOP_SCAN_CHAINS"]
    except (CheckError, KeyError) as error:
        report("chain declaration", False, "cannot read the RTL's chain count: %s" % error)
        declared = None

    report.run("placed", check_unplaced, design)
    if args.level == "partition":
        report.run("outline", check_partition_outline, design, masters)
        report.run("utilization", check_utilization, design, masters, sites)
        report.run("banks", lambda rep, *rest: check_banks(rep, *rest, partition_halo(settings)),
                   design, masters, sites)
        report.run("pin sides", check_pin_sides, design, PARTITION_SIDES)
    else:
        report.run("outline", check_top_outline, design, masters)
        report.run("partition row", check_partition_row, design, masters)
        report.run("lane buffers", check_lane_buffers, design, masters)
        report.run("pin sides", check_top_pins, design, masters)
    report.run("routing layers", check_routing_layers, design, args.level, settings)
    report.run("slvt share", check_slvt, design, masters)
    if declared is not None:
        report.run("scan", check_scan, design, masters, args.level, declared, part_chains)

    if report.failed:
        print("floorplan check of %s: %d failed (%s)" % (design.name, len(report.failed),
                                                         ", ".join(report.failed)))
        return 1
    print("floorplan check of %s: all passed" % design.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
