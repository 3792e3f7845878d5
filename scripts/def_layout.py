import os

# how each DEF orientation maps a point of a shape about its origin, as OpenDB writes them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}

PLACEMENTS = ("PLACED", "FIXED", "COVER")


class DefError(Exception):
    pass


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None

    def placement(self):
        return (self.status, self.x, self.y, self.orient)


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []
        self.status = None
        self.x = None
        self.y = None
        self.orient = "N"

    def placed_shapes(self):
        """Each shape as its layer and its box in the die's coordinates."""
        turn = ORIENTATIONS[self.orient]
        placed = []
        for layer, (x1, y1, x2, y2) in self.shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [self.x + x for x, _ in corners]
            ys = [self.y + y for _, y in corners]
            placed.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return placed


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = []


def statements(stream):
    """The DEF's statements as lists of words, each up to its closing semicolon."""
    words = []
    for line in stream:
        # END of a section carries no semicolon
        if line.lstrip().startswith("END ") and ";" not in line:
            if words:
                yield words
                words = []
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError("expected a point at '%s'" % " ".join(words[index:index + 4]))
    return int(words[index + 1]), int(words[index + 2])


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise DefError("malformed component '%s'" % " ".join(words[:6]))
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS + ("UNPLACED",):
            component.status = words[index + 1]
            if component.status != "UNPLACED":
                component.x, component.y = point(words, index + 2)
                component.orient = words[index + 6]
    return component


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise DefError("malformed pin '%s'" % " ".join(words[:6]))
    pin = Pin(words[1])
    index = 2
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "+" and following == "NET":
            pin.net = words[index + 2]
        elif word == "+" and following == "DIRECTION":
            pin.direction = words[index + 2]
        elif word == "+" and following == "USE":
            pin.use = words[index + 2]
        elif word == "+" and following == "LAYER":
            layer = words[index + 2]
            shape = index + 3
            if words[shape] == "MASK":
                shape += 2
            x1, y1 = point(words, shape)
            x2, y2 = point(words, shape + 4)
            pin.shapes.append((layer, (x1, y1, x2, y2)))
        elif word == "+" and following in PLACEMENTS and pin.status is None:
            pin.status = following
            pin.x, pin.y = point(words, index + 2)
            pin.orient = words[index + 6]
        index += 1
    return pin


def read_def(path, sections=("COMPONENTS", "PINS")):
    """Header, components and pins of a DEF; reading stops once the sections asked for are read."""
    if not os.path.isfile(path):
        raise DefError("%s is missing" % path)
    layout = Layout()
    wanted = set(sections)
    section = None
    with open(path) as stream:
        for words in statements(stream):
            if not words:
                continue
            keyword = words[0]
            if section is None:
                if keyword == "DESIGN":
                    layout.design = words[1]
                elif keyword == "UNITS":
                    layout.units = int(words[3])
                elif keyword == "DIEAREA":
                    if len(words) != 9:
                        raise DefError("only a rectangular die is read")
                    layout.die = point(words, 1) + point(words, 5)
                elif keyword in ("COMPONENTS", "PINS"):
                    section = keyword
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if keyword == "END":
                if words[1:2] == [section]:
                    wanted.discard(section)
                    section = None
                    if not wanted:
                        break
                continue
            if section == "COMPONENTS":
                component = parse_component(words)
                layout.components[component.name] = component
            elif section == "PINS":
                layout.pins.append(parse_pin(words))
    if layout.units is None or layout.die is None:
        raise DefError("%s has no UNITS or DIEAREA" % path)
    if wanted:
        raise DefError("%s has no %s section" % (path, " or ".join(sorted(wanted))))
    return layout


def read_lef_classes(paths):
    """The CLASS of every MACRO in the LEF files, such as BLOCK or CORE SPACER."""
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError("LEF %s is missing" % path)
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    classes.setdefault(macro, "")
                elif words[0] == "CLASS" and macro is not None and not classes[macro]:
                    classes[macro] = " ".join(words[1:])
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return classes


def unescaped(name):
    return name.replace("\\", "")
